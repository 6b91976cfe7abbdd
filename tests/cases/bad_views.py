import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("view", choices=["lef", "netlist", "spef", "sdc"])
parser.add_argument("source")
parser.add_argument("output")
args = parser.parse_args()
text = open(args.source).read()


def pin_geometry(name):
    match = re.search(r"(  PIN %s\n.*?    PORT\n)(.*?)(    END\n)" % re.escape(name), text, re.S)
    if not match:
        sys.exit(f"bad_views: no pin {name} in {args.source}")
    return match


# LEF
# dispatch_valid and dispatch_epoch trade places on the west edge, and
# retire_valid[0] drops from M4 to M3.
if args.view == "lef":
    first = pin_geometry("dispatch_valid")
    second = pin_geometry("dispatch_epoch")
    swapped = {first.start(2): (first.end(2), second.group(2)), second.start(2): (second.end(2), first.group(2))}
    for start in sorted(swapped, reverse=True):
        end, replacement = swapped[start]
        text = text[:start] + replacement + text[end:]
    moved = pin_geometry("retire_valid[0]")
    text = text[:moved.start(2)] + moved.group(2).replace("LAYER M4 ;", "LAYER M3 ;") + text[moved.end(2):]
    print("bad_views: dispatch_valid and dispatch_epoch swapped, retire_valid[0] on M3")

# NETLIST
# The first BUFx2 of the netlist becomes a BUFx3.
elif args.view == "netlist":
    match = re.search(r"^ BUFx2_ASAP7_75t_R (\S+) ", text, re.M)
    if not match:
        sys.exit(f"bad_views: no BUFx2_ASAP7_75t_R in {args.source}")
    text = text[:match.start()] + " BUFx3_ASAP7_75t_R" + text[match.start() + len(" BUFx2_ASAP7_75t_R"):]
    print(f"bad_views: {match.group(1)} is a BUFx3_ASAP7_75t_R")

# SDC
# The self-contained SDC loses its set_propagated_clock line, so the clocks are ideal.
elif args.view == "sdc":
    match = re.search(r"^set_propagated_clock .*\n", text, re.M)
    if not match:
        sys.exit(f"bad_views: no set_propagated_clock in {args.source}")
    text = text[:match.start()] + text[match.end():]
    print("bad_views: set_propagated_clock left out")

# SPEF
# The parasitics of the first net are left out.
else:
    match = re.search(r"^\*D_NET (\S+) .*?^\*END\n\n?", text, re.S | re.M)
    if not match:
        sys.exit(f"bad_views: no *D_NET in {args.source}")
    name = match.group(1)
    mapped = re.search(r"^%s (\S+)$" % re.escape(name), text, re.M)
    text = text[:match.start()] + text[match.end():]
    print(f"bad_views: net {mapped.group(1) if mapped else name} left out")

with open(args.output, "w") as handle:
    handle.write(text)
