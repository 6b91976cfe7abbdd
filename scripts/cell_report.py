#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    f"{PLATFORM}/lef/asap7_tech_1x_201209.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{PLATFORM}/lef/fakeregfile_64x64.lef",
]
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?[\w$.\[\]]+\s*\(", re.M)
KEYWORDS = {"module", "primitive", "function", "task", "input", "output", "inout", "wire", "assign"}
STANDARD = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
RVT_MINIMUM = 0.30


def fail(text):
    print(f"cell_report: FAIL: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("design", help="database (.odb) or netlist (.v)")
parser.add_argument("--work", default="build/checks")
args = parser.parse_args()

if not os.path.isfile(args.design):
    fail(f"no design at {args.design}")
netlist = args.design
database_instances = None
if args.design.endswith(".odb"):
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.work, os.path.basename(args.design)[:-4] + "_cells.v")
    log = netlist[:-2] + ".log"
    if os.path.exists(netlist):
        os.remove(netlist)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(
                ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                 os.path.join(HERE, "check_netlist.tcl")],
                env=dict(os.environ, CHECK_DESIGN=args.design, CHECK_LEFS=" ".join(LEFS), CHECK_NETLIST=netlist),
                stdout=handle, stderr=subprocess.STDOUT, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"openroad: {error}")
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail(f"openroad could not write the netlist of {args.design} (see {log})")
    with open(log) as handle:
        match = re.search(r"^check_netlist: (\d+) instances", handle.read(), re.M)
    if not match:
        fail(f"no instance count in {log}")
    database_instances = int(match.group(1))

with open(netlist) as handle:
    text = handle.read()
if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
    fail(f"{netlist} is not one flat module")

# COUNT
# Each standard cell is counted by its threshold flavour, by its master without the
# flavour, and by its kind, named from the start of the master.
KINDS = (("flip-flop", ("SDF", "DFF", "DHL", "DLL", "SDFL", "ASYNC_DFF")), ("clock gate", ("ICG",)),
         ("buffer", ("BUF", "HB")), ("inverter", ("INV",)), ("tie", ("TIE",)))
masters = collections.Counter()
kinds = collections.Counter()
flavours = collections.Counter()
physical = collections.Counter()
macros = collections.Counter()
slvt = collections.Counter()
for cell in INSTANCE.findall(text):
    if cell in KEYWORDS:
        continue
    match = STANDARD.match(cell)
    if not match:
        macros[cell] += 1
    elif PHYSICAL.match(cell):
        physical[cell] += 1
    else:
        flavour = FLAVOURS[match.group(2)]
        flavours[flavour] += 1
        masters[(match.group(1), flavour)] += 1
        kind = next((name for name, starts in KINDS if match.group(1).startswith(starts)), "logic")
        kinds[(kind, flavour)] += 1
        if flavour == "SLVT":
            slvt[cell] += 1
cells = sum(flavours.values())
if cells == 0:
    fail(f"no standard cell instance in {netlist}")
read = cells + sum(physical.values()) + sum(macros.values())
if database_instances is not None and read != database_instances:
    fail(f"{read} instances read from {netlist}, {database_instances} in {args.design}")

# REPORT
print(f"cell_report: {args.design}")
print(f"{'threshold':10} {'cells':>8} {'share':>7}")
for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
    print(f"{flavour:10} {flavours[flavour]:>8} {flavours[flavour] / cells:>7.1%}")
print(f"{'total':10} {cells:>8}")
print()
print(f"{'kind':12} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'total':>7}")
for kind in [name for name, _ in KINDS] + ["logic"]:
    row = [kinds[(kind, flavour)] for flavour in ("RVT", "LVT", "SLVT")]
    print(f"{kind:12} {row[0]:>7} {row[1]:>7} {row[2]:>7} {sum(row):>7}")
print()
print(f"{'master':24} {'RVT':>7} {'LVT':>7} {'SLVT':>7}")
for master in sorted({name for name, _ in masters}, key=lambda name: (-sum(masters[(name, f)] for f in FLAVOURS.values()), name)):
    row = [masters[(master, flavour)] for flavour in ("RVT", "LVT", "SLVT")]
    print(f"{master:24} {row[0]:>7} {row[1]:>7} {row[2]:>7}")
print()
excluded = ", ".join(f"{count} {name}" for name, count in sorted((physical + macros).items()))
print(f"Taps, fill and macros are not counted: {excluded or 'none found'}.")

failed = False
for cell, count in sorted(slvt.items()):
    print(f"cell_report: {count} x {cell}")
if slvt:
    print(f"cell_report: MISS {sum(slvt.values())} SLVT instances")
    failed = True
rvt_share = flavours["RVT"] / cells
if rvt_share < RVT_MINIMUM:
    print(f"cell_report: MISS RVT share {rvt_share:.1%} is below {RVT_MINIMUM:.0%} of cells")
    failed = True
if failed:
    fail("cell mix")
print(f"cell_report: PASS, no SLVT instance, RVT {rvt_share:.1%} of cells against at least {RVT_MINIMUM:.0%}")
