"""Hold slack of global route against routed and sign-off slack, and the margins that follow."""

import argparse
import re


# TABLES
def read_table(path, side):
    slacks = {}
    starts = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or fields[0] != side:
                continue
            slack = float(fields[1])
            if fields[2] not in slacks or slack < slacks[fields[2]]:
                slacks[fields[2]] = slack
                starts[fields[2]] = fields[3]
    return slacks, starts


# CLASSES
def endpoint_class(endpoint, start):
    if "/" not in endpoint:
        return "output port"
    if endpoint.endswith("/SI"):
        return "scan data input"
    if ".macro/" in endpoint:
        return "macro input"
    if "u_icg/" in endpoint:
        return "gate enable"
    if "/" not in start:
        return "input port to register"
    if endpoint.startswith("status.g_thread"):
        return "status row"
    if re.match(r"g_payload\[\d+\]\.payload\.buffer", endpoint):
        return "payload buffer"
    return "register " + endpoint.split(".")[0].split("[")[0]


def percentile(values, fraction):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, int(round(fraction * (len(ordered) - 1)))))
    return ordered[index]


# COMPARISON
# Change from an earlier reading to a later one over the endpoints that both hold,
# for the endpoints below the limit in the earlier one. The loss quantiles are the
# change that 50, 10, 1 and 0.1 percent of the endpoints fall below.
def compare(title, earlier, later, starts, limit, worst_count=10):
    common = [name for name in earlier if name in later and earlier[name] < limit]
    changes = {name: later[name] - earlier[name] for name in common}
    values = list(changes.values())
    print(f"\n{title}: {len(common)} endpoints below {limit:g} ps in the first reading")
    if not values:
        return changes
    print("  change (ps) at 50/10/1/0.1 % and worst: " + "  ".join(
        f"{percentile(values, fraction):+.1f}" for fraction in (0.5, 0.1, 0.01, 0.001)) + f"  {min(values):+.1f}")
    print(f"  mean {sum(values) / len(values):+.2f}, best {max(values):+.1f}")
    by_class = {}
    for name, change in changes.items():
        by_class.setdefault(endpoint_class(name, starts.get(name, "")), []).append(change)
    print(f"  {'class':<26} {'count':>6} {'median':>7} {'1 %':>7} {'worst':>7}")
    for label in sorted(by_class):
        group = by_class[label]
        print(f"  {label:<26} {len(group):>6} {percentile(group, 0.5):>+7.1f} {percentile(group, 0.01):>+7.1f}"
              f" {min(group):>+7.1f}")
    print(f"  worst {worst_count}:")
    for name in sorted(changes, key=changes.get)[:worst_count]:
        print(f"    {changes[name]:+6.1f}  {earlier[name]:6.1f} -> {later[name]:6.1f}  "
              f"{endpoint_class(name, starts.get(name, '')):<22} {name}  from {starts.get(name, '')}")
    return changes


# MARGIN
# With a global-route margin M, an endpoint reads M at global route in the repair's
# view if the flow's repair had brought it to its margin (view at most REPAIRED ps),
# else max(g, M), and after routing that plus its measured change, less the hold
# uncertainty that the view drops behind clock gates (offset). Below the flow's own
# margin this bounds the result from below. Raised counts the endpoints that the
# repair must lift, a measure of the hold buffers it adds.
REPAIRED = 20.5


def margin_sweep(title, grt, view, routed, changes, offsets, target, margins, eco_margin):
    print(f"\n{title} (routed target {target:g} ps, ECO margin {eco_margin:g} ps)")
    print(f"  {'margin':>6} {'raised':>7} {'below target':>12} {'below ECO':>9} {'below 10':>8} {'below 0':>8}"
          f" {'routed worst':>12}")
    above = [routed[name] for name in routed if name not in changes]
    for margin in margins:
        predicted = []
        raised = 0
        for name, change in changes.items():
            start = margin if view[name] <= REPAIRED else max(grt[name], margin)
            raised += grt[name] < margin
            predicted.append(start + change - offsets.get(name, 0.0))
        predicted += above
        print(f"  {margin:>6g} {raised:>7d} {sum(value < target for value in predicted):>12d}"
              f" {sum(value < eco_margin for value in predicted):>9d} {sum(value < 10 for value in predicted):>8d}"
              f" {sum(value < 0 for value in predicted):>8d} {min(predicted):>12.1f}")


def count_below(title, slacks, levels):
    print(f"{title}: " + ", ".join(f"{sum(value < level for value in slacks.values())} below {level:g}"
                                    for level in levels) + f", worst {min(slacks.values()):.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grt", required=True, help="global-route stage table (grt_slack.tcl)")
    parser.add_argument("--base-ff", required=True, help="base 6_final at FF without the gate margin")
    parser.add_argument("--base-ff-gate", required=True, help="base 6_final at FF with the gate margin")
    parser.add_argument("--base-ss", help="base 6_final at SS with the gate margin")
    parser.add_argument("--eco-ff", help="ECO 6_final at FF without the gate margin")
    parser.add_argument("--limit", type=float, default=60.0)
    parser.add_argument("--target", type=float, default=12.0)
    parser.add_argument("--eco-margin", type=float, default=12.0)
    parser.add_argument("--margins", default="14,16,18,20,22,24,26,28,30,34,36")
    arguments = parser.parse_args()

    # GLOBAL ROUTE AGAINST ROUTED BASE
    grt, starts = read_table(arguments.grt, "min")
    base, base_starts = read_table(arguments.base_ff, "min")
    gate, _ = read_table(arguments.base_ff_gate, "min")
    starts = {**base_starts, **starts}
    offsets = {name: gate[name] - base[name] for name in gate if name in base and gate[name] - base[name] > 0.5}
    print(f"endpoints whose hold uncertainty the gate margin drops: {len(offsets)}, "
          f"offset {min(offsets.values(), default=0):.1f} to {max(offsets.values(), default=0):.1f} ps")
    count_below("global route, hold at FF, repair view", grt, (10, 20, 25, 30))
    count_below("global route, hold at FF, sign-off view",
                {name: value - offsets.get(name, 0.0) for name, value in grt.items()}, (10, 12, 15, 20))
    count_below("routed base, hold at FF, sign-off view", base, (0, 5, 10, 12, 15))
    changes = compare("hold at FF, routed base minus global route", grt, gate, starts, arguments.limit)
    near = compare("the same, endpoints below 30 ps at global route", grt, gate, starts, 30.0, 0)
    margins = [float(value) for value in arguments.margins.split(",")]
    margin_sweep("global-route margin, repair view as now (no hold uncertainty behind gates)",
                 grt, grt, base, changes, offsets, arguments.target, margins, arguments.eco_margin)
    true_grt = {name: value - offsets.get(name, 0.0) for name, value in grt.items()}
    margin_sweep("global-route margin, repair view with the hold uncertainty kept",
                 true_grt, grt, base, changes, {}, arguments.target, margins, arguments.eco_margin)

    if arguments.base_ss:
        grt_setup, setup_starts = read_table(arguments.grt, "max")
        base_setup, _ = read_table(arguments.base_ss, "max")
        compare("setup at SS, routed base minus global route", grt_setup, base_setup, setup_starts,
                arguments.limit, 5)

    # ECO
    if arguments.eco_ff:
        eco, eco_starts = read_table(arguments.eco_ff, "min")
        starts = {**eco_starts, **starts}
        print()
        count_below("ECO final, hold at FF", eco, (5, 8, 10, 12))
        compare("hold at FF, ECO final minus routed base", base, eco, starts, 30.0, 5)


if __name__ == "__main__":
    main()
