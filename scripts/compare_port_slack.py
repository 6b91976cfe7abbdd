import argparse
import fnmatch
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True, help="folder with block_CORNER.tsv and view_CORNER.tsv")
parser.add_argument("--corners", default="slow typ fast")
parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
parser.add_argument("--table", help="reStructuredText table of the results")
args = parser.parse_args()

GROUPS = [
    ("dispatch", ["dispatch_*"]),
    ("complete", ["complete_*"]),
    ("retire", ["retire_*"]),
    ("free", ["free_*"]),
    ("flush", ["flush_*"]),
    ("AHB", ["ahb_*"]),
    ("reset", ["core_rst_n", "fabric_rst_n"]),
    ("scan", ["scan_in*", "scan_out*"]),
]
CHECKS = [("setup", 2), ("hold", 3)]


def read(path, columns):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare_port_slack: {error}")
    for line in lines:
        fields = line.split("\t")
        if len(fields) != columns:
            sys.exit(f"compare_port_slack: unread line in {path}: {line}")
        rows.append(fields)
    return rows


def read_ports(path):
    ports = {fields[0]: fields for fields in read(path, 4)}
    if not ports:
        sys.exit(f"compare_port_slack: no ports in {path}")
    return ports


def rst_table(header, body):
    table = [header] + body
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    return lines + [rule]


def slack(text):
    return None if text == "-" else float(text)


# PORT BY PORT
# A port is timed in both or in neither. The group's figures are its worst slack in
# each, and the largest difference between the two on any one port.
misses = []
rows = []
left_out = []
for corner in args.corners.split():
    block = read_ports(f"{args.work}/block_{corner}.tsv")
    view = read_ports(f"{args.work}/view_{corner}.tsv")

    # A bound left out is named in both sessions and shown, but not judged.
    block_bounds = read(f"{args.work}/block_excluded_{corner}.tsv", 4)
    view_bounds = read(f"{args.work}/view_excluded_{corner}.tsv", 3)
    if [fields[:2] for fields in block_bounds] != [fields[:2] for fields in view_bounds]:
        sys.exit(f"compare_port_slack: the block and the view leave out other bounds at {corner}")
    for (port, clock, bound, ours), (_, _, theirs) in zip(block_bounds, view_bounds):
        left_out.append((corner, f"{port} to {clock}", f"{float(bound):.0f}", f"{float(ours):.1f}",
                         f"{float(theirs):.1f}", f"{float(theirs) - float(ours):+.1f}"))

    for group, patterns in GROUPS:
        names = [name for name in block if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not names:
            sys.exit(f"compare_port_slack: no {group} ports in block_{corner}.tsv")
        for check, column in CHECKS:
            worst_block = worst_view = None
            largest = 0.0
            for name in names:
                if name not in view:
                    misses.append(f"{corner} {check} {name}: not a port of the view")
                    continue
                ours, theirs = slack(block[name][column]), slack(view[name][column])
                if (ours is None) != (theirs is None):
                    misses.append(f"{corner} {check} {name}: timed only in the "
                                  + ("view" if ours is None else "block"))
                    continue
                if ours is None:
                    continue
                worst_block = ours if worst_block is None else min(worst_block, ours)
                worst_view = theirs if worst_view is None else min(worst_view, theirs)
                if abs(theirs - ours) > abs(largest):
                    largest = theirs - ours
                    largest_port = name
            if worst_block is None:
                continue
            rows.append((corner, group, check, worst_block, worst_view, worst_view - worst_block, largest))
            if abs(largest) > args.tolerance:
                misses.append(f"{corner} {group} {check}: {largest_port} {largest:+.1f} ps in the view "
                              f"(worst {worst_view:.1f} against {worst_block:.1f} ps), over {args.tolerance:g} ps")

# TABLES
lines = rst_table(("corner", "ports", "check", "block (ps)", "view (ps)", "worst, view - block", "largest on one port"),
                  [(corner, group, check, f"{ours:.1f}", f"{theirs:.1f}", f"{difference:+.1f}", f"{largest:+.1f}")
                   for corner, group, check, ours, theirs, difference, largest in rows])
if left_out:
    lines += [""] + rst_table(("corner", "bound left out", "max delay (ps)", "block (ps)", "view (ps)", "view - block"),
                              left_out)
print("\n".join(lines))
if args.table:
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")

for miss in misses:
    print(f"MISS {miss}")
if misses:
    print(f"compare_port_slack: {len(misses)} faults, tolerance {args.tolerance:g} ps")
    sys.exit(1)
print(f"compare_port_slack: every port group within {args.tolerance:g} ps")
