"""Compare the port and design slack of a self-contained SDC view with that of the
committed SDC, both written by scripts/resolve_sdc.tcl at one corner. Every port and
the design row must be in both files, timed in both or untimed in both, and agree
within the tolerance. Exits 1 on any difference or unread line."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("committed", help="slack with the committed SDC (RESOLVE_STEP=resolve)")
parser.add_argument("resolved", help="slack with the self-contained SDC (RESOLVE_STEP=check)")
parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
args = parser.parse_args()


def read(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare_sdc_slack: {error}")
    if not lines:
        sys.exit(f"compare_sdc_slack: {path} is empty")
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] in rows:
            sys.exit(f"compare_sdc_slack: unread line in {path}: {line}")
        rows[fields[0]] = fields[1:]
    if "(design)" not in rows:
        sys.exit(f"compare_sdc_slack: no design row in {path}")
    return rows


committed = read(args.committed)
resolved = read(args.resolved)
misses = []
for name in sorted(set(committed) | set(resolved)):
    if name not in committed or name not in resolved:
        misses.append(f"{name}: only in {args.committed if name in committed else args.resolved}")
        continue
    for check, before, after in zip(("setup", "hold"), committed[name], resolved[name]):
        if (before == "-") != (after == "-"):
            misses.append(f"{name} {check}: {before} with the committed SDC, {after} with the resolved one")
        elif before != "-" and abs(float(before) - float(after)) > args.tolerance:
            misses.append(f"{name} {check}: {before} ps with the committed SDC, {after} ps with the resolved one")
for miss in misses:
    print(f"MISS {miss}")
worst = max((abs(float(a) - float(b)) for name in committed if name in resolved
             for a, b in zip(committed[name], resolved[name]) if a != "-" and b != "-"), default=0.0)
print(f"compare_sdc_slack: {len(committed)} rows, largest difference {worst:.3f} ps, {len(misses)} misses")
sys.exit(1 if misses else 0)
