import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("outputs", help="timing model whose clock-to-output arcs the view takes")
parser.add_argument("inputs", help="timing model on derated delays, for the setup and hold arcs of the inputs")
parser.add_argument("output")
parser.add_argument("--isolated", help="timing model on delays without any output load")
parser.add_argument("--shared", help="outputs whose net also drives cells in the block, one a line")
parser.add_argument("--capacitance", help="early capacitance of the input ports (port, early, late), "
                    "for a view that serves hold")
args = parser.parse_args()

PIN = re.compile(r'^    pin\("([^"]+)"\) \{$')


def split(path):
    """Text outside pin groups, and each pin group with its name."""
    parts = []
    lines = open(path).read().split("\n")
    index = 0
    while index < len(lines):
        match = PIN.match(lines[index])
        if not match:
            parts.append(("", lines[index]))
            index += 1
            continue
        end = lines.index("    }", index)
        parts.append((match.group(1), "\n".join(lines[index:end + 1])))
        index = end + 1
    return parts


def structure(group):
    return re.findall(r"(related_pin|timing_type) : ([^;]+);", group)


models = [split(args.outputs), split(args.inputs)]
shared = set()
if args.isolated:
    models.append(split(args.isolated))
    shared = set(open(args.shared).read().split())
    if not shared:
        sys.exit(f"merge_view: no shared outputs in {args.shared}")
names = [name for name, _ in models[0]]
if any([name for name, _ in model] != names for model in models[1:]):
    sys.exit("merge_view: the models differ in their pins")
unknown = shared - set(names)
if unknown:
    sys.exit(f"merge_view: {' '.join(sorted(unknown))} not pins of the model")

# MERGE
# Input pins take their setup and hold values from the derated model. Outputs and
# clocks keep the nominal or early delays, which the top derates like any other
# cell. An output on a shared net takes its own arcs from the isolated model, since
# its load is in the other delays already.
merged = []
inputs = 0
isolated = 0
for parts in zip(*models):
    name, text = parts[0]
    if not name:
        if any(other != text for _, other in parts[1:]) and not text.startswith("library ("):
            sys.exit(f"merge_view: the models differ outside their pins: {text.strip()}")
        merged.append(text)
        continue
    if any(structure(other) != structure(text) for _, other in parts[1:]):
        sys.exit(f"merge_view: pin {name} has other arcs in another model")
    if "direction : input;" in text and "clock : true;" not in text and "timing()" in text:
        merged.append(parts[1][1])
        inputs += 1
    elif name in shared:
        merged.append(parts[2][1])
        isolated += 1
    else:
        merged.append(text)
if inputs == 0:
    sys.exit("merge_view: no input pin with setup or hold arcs")

# EARLY CAPACITANCE
# The model gives each input pin its net's late capacitance. A view read as the
# min library gives the top's driver the early one, as the block's own hold
# timing does. Every listed port must be an input pin of the model with one
# capacitance, and every input pin with a load must be listed.
changed = 0
if args.capacitance:
    early = {}
    for line in open(args.capacitance):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"merge_view: unread line in {args.capacitance}: {line.strip()}")
        early[fields[0]] = (float(fields[1]), float(fields[2]))
    if not early:
        sys.exit(f"merge_view: no port in {args.capacitance}")
    pins = {}
    for index, text in enumerate(merged):
        match = PIN.match(text.split("\n")[0])
        if match and "direction : input;" in text:
            pins[match.group(1)] = index
    for name, (low, high) in sorted(early.items()):
        if name not in pins:
            sys.exit(f"merge_view: {name} of {args.capacitance} is no input pin of the model")
        text = merged[pins[name]]
        found = re.findall(r"^      capacitance : ([0-9.]+);$", text, re.M)
        if len(found) != 1:
            sys.exit(f"merge_view: pin {name} has {len(found)} capacitance lines")
        if abs(float(found[0]) - high) > 0.01 * high + 0.01:
            sys.exit(f"merge_view: pin {name} has {found[0]} fF in the model and {high} fF late in the block")
        merged[pins[name]] = re.sub(r"^      capacitance : [0-9.]+;$", f"      capacitance : {low:.4f};", text, flags=re.M)
        changed += 1
    unlisted = [name for name, index in pins.items() if name not in early and "timing()" in merged[index]]
    if unlisted:
        sys.exit(f"merge_view: input pins with arcs but no early capacitance: {' '.join(sorted(unlisted)[:5])}")
if isolated != len(shared):
    sys.exit(f"merge_view: {len(shared) - isolated} shared outputs are no output pins of the model")
with open(args.output, "w") as handle:
    handle.write("\n".join(merged))
print(f"merge_view: {inputs} input pins with derated setup and hold, {isolated} shared outputs "
      f"from the isolated model, {changed} input pins with their early capacitance, in {args.output}")
