import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdf", help="delays written by write_sdf")
parser.add_argument("sdc", help="constraints written by write_sdc in the same session, for the derates")
parser.add_argument("--nominal", help="the delays as written")
parser.add_argument("--derated", help="early and late delays with the SDC's derates")
parser.add_argument("--early", help="early delays on both sides, nominal")
args = parser.parse_args()
if not (args.nominal or args.derated or args.early):
    sys.exit("derate_sdf: no output named")

# DERATES
# write_sdc gives one global line for each side and one line for each derated library cell.
factors = {}
for line in open(args.sdc):
    if not line.startswith("set_timing_derate"):
        continue
    match = re.match(r"set_timing_derate\s+(-cell_delay\s+)?-(early|late)\s+([0-9.]+)\s*(.*)$", line.strip())
    if not match:
        sys.exit(f"derate_sdf: unread derate in {args.sdc}: {line.strip()}")
    cell_only, side, value, target = match.groups()
    cell = re.search(r"get_lib_cells \{?[^/\s]+/([^\s\}]+)", target)
    factors[(cell.group(1) if cell else "*", side)] = float(value)
if ("*", "early") not in factors or ("*", "late") not in factors:
    sys.exit(f"derate_sdf: no global early and late derate in {args.sdc}")

triplet = re.compile(r"\((-?[0-9.]*):(-?[0-9.]*):(-?[0-9.]*)\)")


def scale(line, early, late):
    def one(match):
        low, typical, high = match.groups()
        low = f"{float(low) * early:.4f}" if low else ""
        high = f"{float(high) * late:.4f}" if high else ""
        return f"({low}:{typical}:{high})"
    return triplet.sub(one, line)


def early_only(line):
    def one(match):
        low, typical, high = match.groups()
        low = low or high
        return f"({low}:{typical}:{low})"
    return triplet.sub(one, line)


# DELAYS
# A wire from a port carries the delay of the SDC's driving cell, which the view
# must leave to the top, so those wires are dropped and timed again from the
# parasitics. Timing checks keep their values, since the derates are on cell and
# net delays only. The early set puts the early delay in the late place as well,
# because write_timing_model builds its clock-to-output arcs from late arrivals.
outputs = {name: open(path, "w") for name, path in
           (("nominal", args.nominal), ("derated", args.derated), ("early", args.early)) if path}
cell_type = None
section = None
dropped = 0
scaled = 0
with open(args.sdf) as source:
    for line in source:
        text = line.strip()
        if text.startswith("(CELLTYPE"):
            cell_type = text.split('"')[1]
        elif text.startswith("(TIMINGCHECK"):
            section = "check"
        elif text.startswith("(DELAY"):
            section = "delay"
        lines = {"nominal": line, "derated": line, "early": line}
        if section == "delay" and text.startswith("(INTERCONNECT"):
            if "/" not in text.split()[1]:
                dropped += 1
                continue
            lines["derated"] = scale(line, factors[("*", "early")], factors[("*", "late")])
            lines["early"] = early_only(line)
            scaled += 1
        elif section == "delay" and "(IOPATH" in text:
            early = factors.get((cell_type, "early"), factors[("*", "early")])
            late = factors.get((cell_type, "late"), factors[("*", "late")])
            lines["derated"] = scale(line, early, late)
            lines["early"] = early_only(line)
            scaled += 1
        for name, handle in outputs.items():
            handle.write(lines[name])
for handle in outputs.values():
    handle.close()
if scaled == 0 or dropped == 0:
    sys.exit(f"derate_sdf: {scaled} delays scaled and {dropped} port wires dropped in {args.sdf}")
print(f"derate_sdf: {scaled} delays in {', '.join(outputs)}, {dropped} port wires dropped, "
      + ", ".join(f"{cell} {side} {value}" for (cell, side), value in sorted(factors.items())))
