import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="the block's netlist view")
parser.add_argument("output")
parser.add_argument("--block", default="situla_rob")
args = parser.parse_args()

# PORTS OF THE BLOCK
text = open(args.netlist).read()
module = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(args.block), text, re.S | re.M)
if not module:
    sys.exit(f"harness_top: no module {args.block} in {args.netlist}")
order = [name.strip() for name in module.group(1).split(",")]
declared = {}
for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(2), re.M):
    for name in names.split(","):
        declared[name.strip()] = (direction, width)
missing = [name for name in order if name not in declared]
if missing or not order:
    sys.exit(f"harness_top: ports without a declaration: {' '.join(missing) or 'none found'}")

# HARNESS
lines = [f"module {args.block}_harness ({', '.join(order)});"]
for name in order:
    direction, width = declared[name]
    lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
connections = ",\n".join(f"    .{name}({name})" for name in order)
lines.append(f"  {args.block} u_block (\n{connections}\n  );")
lines.append("endmodule")
with open(args.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"harness_top: {len(order)} ports of {args.block} in {args.output}")
