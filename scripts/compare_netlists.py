import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("view", help="the netlist handed over")
parser.add_argument("design", help="the netlist written from the database that sign-off judges")
parser.add_argument("--top", default="situla_rob")
args = parser.parse_args()

NAME = r"(?:\\\S+ |[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(%s)\s+(%s)\s*\((.*?)\);" % (NAME, NAME), re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[\d+:\d+\])?\s*([^;]+);", re.M)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule"}


def read(path):
    text = open(path).read()
    module = re.search(r"^module\s+%s\s*\(.*?\);(.*?)^endmodule" % re.escape(args.top), text, re.S | re.M)
    if not module:
        sys.exit(f"compare_netlists: no module {args.top} in {path}")
    body = module.group(1)
    declared = {}
    for kind, width, names in DECLARATION.findall(body):
        for name in names.split(","):
            declared[name.strip()] = (kind, width)
    instances = {}
    for master, name, pins in INSTANCE.findall(body):
        if master.strip() in KEYWORDS:
            continue
        instances[name.strip()] = (master.strip(), tuple(sorted(CONNECTION.findall(pins))))
    assigns = sorted(re.findall(r"^\s*assign\s+([^;]+);", body, re.M))
    if not instances:
        sys.exit(f"compare_netlists: no instances read from {path}")
    return declared, instances, assigns


view_declared, view_instances, view_assigns = read(args.view)
design_declared, design_instances, design_assigns = read(args.design)

# DIFFERENCES
misses = []
ports = {name: value for name, value in view_declared.items() if value[0] != "wire"}
design_ports = {name: value for name, value in design_declared.items() if value[0] != "wire"}
for name in sorted(set(ports) | set(design_ports)):
    if ports.get(name) != design_ports.get(name):
        misses.append(f"port {name}: {ports.get(name)} in the view, {design_ports.get(name)} in the design")
for name in sorted(set(view_instances) | set(design_instances)):
    ours, theirs = view_instances.get(name), design_instances.get(name)
    if ours is None or theirs is None:
        misses.append(f"instance {name}: only in the {'design' if ours is None else 'view'}")
    elif ours[0] != theirs[0]:
        misses.append(f"instance {name}: {ours[0]} in the view, {theirs[0]} in the design")
    elif ours[1] != theirs[1]:
        changed = sorted(set(ours[1]) ^ set(theirs[1]))
        misses.append(f"instance {name}: connections differ at {', '.join(pin for pin, _ in changed)}")
if view_assigns != design_assigns:
    misses.append(f"{len(set(view_assigns) ^ set(design_assigns))} assignments differ")

masters = collections.Counter(master for master, _ in view_instances.values())
nets = sum(1 for kind, _ in view_declared.values() if kind == "wire")
print(f"compare_netlists: {len(view_instances)} instances of {len(masters)} masters, {nets} wires, "
      f"{len(ports)} ports, {len(view_assigns)} assignments in {args.view}")
print(f"compare_netlists: {len(design_instances)} instances in {args.design}")
for miss in misses[:20]:
    print(f"MISS {miss}")
if misses:
    print(f"compare_netlists: {len(misses)} differences" + (", the first 20 shown" if len(misses) > 20 else ""))
    sys.exit(1)
print("compare_netlists: the view is the netlist of the database")
