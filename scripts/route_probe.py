#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import time

SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "route_probe.tcl")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SPECIAL_OPTIONS = {"SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "PROPERTY", "FIXEDBUMP"}
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def layer_widths(tech_lef, units):
    widths = {}
    layer = None
    routing = False
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                routing = False
            elif layer and words[0] == "TYPE":
                routing = words[1] == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = round(float(words[1]) * units)
            elif layer and words == ["END", layer]:
                layer = None
    return widths


def rule_widths(lines):
    rules = {}
    name = None
    for line in lines:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif name and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def statements(lines):
    tokens = []
    for line in lines:
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    if tokens:
        raise ValueError(f"route_probe: unterminated net statement at {' '.join(tokens[:2])}")


def parse_net(tokens):
    name = tokens[1]
    position = 2
    connections = []
    while tokens[position] == "(":
        end = tokens.index(")", position)
        connections.append(" ".join(tokens[position:end + 1]))
        position = end + 1
    options = []
    rule = None
    routing = []
    while tokens[position] != ";":
        if tokens[position] != "+":
            raise ValueError(f"route_probe: net {name}: unexpected '{tokens[position]}'")
        end = position + 1
        while tokens[end] not in ("+", ";"):
            end += 1
        keyword = tokens[position + 1]
        words = tokens[position + 2:end]
        if keyword in ROUTING_KEYWORDS:
            routing.append(words)
        elif keyword == "NONDEFAULTRULE":
            rule = words[0]
        elif keyword == "USE" or keyword in SPECIAL_OPTIONS:
            options.append(" ".join(tokens[position:end]))
        else:
            raise ValueError(f"route_probe: net {name}: option {keyword} has no special-net form")
        position = end
    return name, connections, options, rule, routing


def point(tokens, position, previous):
    end = tokens.index(")", position)
    values = tokens[position + 1:end]
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 else None
    return (x, y, extension), end + 1


def segment(start, end, width):
    half = width // 2
    start_extension = half if start[2] is None else start[2]
    end_extension = half if end[2] is None else end[2]
    if start[1] == end[1]:
        if start[0] > end[0]:
            start, end = end, start
            start_extension, end_extension = end_extension, start_extension
        return start[0] - start_extension, start[1] - half, end[0] + end_extension, end[1] + half
    if start[0] == end[0]:
        if start[1] > end[1]:
            start, end = end, start
            start_extension, end_extension = end_extension, start_extension
        return start[0] - half, start[1] - start_extension, end[0] + half, end[1] + end_extension
    raise ValueError(f"route_probe: diagonal wire from {start[:2]} to {end[:2]}")


def wire_shapes(name, routing, widths, rule):
    boxes = []
    vias = []
    patches = 0
    for words in routing:
        paths = []
        for word in words:
            if word == "NEW":
                paths.append([])
            else:
                if not paths:
                    paths.append([])
                paths[-1].append(word)
        for path in paths:
            layer = path[0]
            position = 1
            width = rule.get(layer, widths[layer])
            if path[position] == "TAPER":
                width = widths[layer]
                position += 1
            elif path[position] in ("TAPERRULE", "STYLE"):
                raise ValueError(f"route_probe: net {name}: {path[position]} is not handled")
            previous = None
            after_via = False
            while position < len(path):
                word = path[position]
                if word == "(":
                    if after_via:
                        raise ValueError(f"route_probe: net {name}: wire continues after a via")
                    current, position = point(path, position, previous)
                    if previous is not None:
                        boxes.append((layer,) + segment(previous, current, width))
                    previous = current
                elif word == "RECT":
                    dx1, dy1, dx2, dy2 = (int(value) for value in path[position + 2:position + 6])
                    boxes.append((layer, previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
                    patches += 1
                    position += 7
                elif word == "VIRTUAL":
                    previous, position = point(path, position + 1, previous)
                elif word == "MASK" or word in ORIENTATIONS:
                    raise ValueError(f"route_probe: net {name}: {word} is not handled")
                else:
                    vias.append((layer, word, previous[0], previous[1]))
                    after_via = True
                    position += 1
    return boxes, vias, patches


def special_wiring(boxes, vias):
    # A special path ends at its points, without the half width that a regular
    # wire adds, so each box is written from edge to edge.
    paths = []
    rectangles = []
    for layer, x0, y0, x1, y1 in boxes:
        if x1 - x0 >= y1 - y0 and (y1 - y0) % 2 == 0:
            middle = (y0 + y1) // 2
            paths.append(f"{layer} {y1 - y0} ( {x0} {middle} ) ( {x1} {middle} )")
        elif (x1 - x0) % 2 == 0:
            middle = (x0 + x1) // 2
            paths.append(f"{layer} {x1 - x0} ( {middle} {y0} ) ( {middle} {y1} )")
        else:
            rectangles.append(f"+ RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )")
    paths.extend(f"{layer} 0 ( {x} {y} ) {via}" for layer, via, x, y in vias)
    lines = []
    for index, path in enumerate(paths):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + path)
    lines.extend("      " + rectangle for rectangle in rectangles)
    return lines


def write_scratch(source, target, chosen, tech_lef):
    with open(source) as handle:
        lines = handle.read().splitlines()

    def find(prefix, start=0):
        for index in range(start, len(lines)):
            if lines[index].startswith(prefix):
                return index
        return None

    units = int(lines[find("UNITS DISTANCE MICRONS")].split()[3])
    widths = layer_widths(tech_lef, units)
    rules_start = find("NONDEFAULTRULES")
    rules = rule_widths(lines[rules_start:find("END NONDEFAULTRULES")]) if rules_start is not None else {}
    nets_start = find("NETS ")
    nets_end = find("END NETS", nets_start)
    special_start = find("SPECIALNETS ")
    if special_start is None:
        head = lines[:nets_start]
        special_count = 0
        special_lines = []
    else:
        special_end = find("END SPECIALNETS", special_start)
        head = lines[:special_start]
        special_count = int(lines[special_start].split()[1])
        special_lines = lines[special_start + 1:special_end]
        if special_end + 1 != nets_start:
            raise ValueError("route_probe: SPECIALNETS does not lead straight to NETS")

    held = []
    held_nets = 0
    routed = []
    patches = 0
    for tokens in statements(lines[nets_start + 1:nets_end]):
        name, connections, options, rule, routing = parse_net(tokens)
        header = f"    - {name} " + " ".join(connections + options)
        if name in chosen:
            routed.extend([header, "      ;"])
            continue
        boxes, vias, count = wire_shapes(name, routing, widths, rules.get(rule, {}))
        patches += count
        held_nets += 1
        held.extend([header] + special_wiring(boxes, vias) + ["      ;"])
    missing = chosen - {line.split()[1] for line in routed if line.startswith("    - ")}
    if missing:
        raise ValueError(f"route_probe: {len(missing)} chosen nets are not in the DEF, such as {sorted(missing)[0]}")

    with open(target, "w") as scratch:
        for part in (head, [f"SPECIALNETS {special_count + held_nets} ;"], special_lines, held,
                     ["END SPECIALNETS", f"NETS {len(chosen)} ;"], routed, lines[nets_end:]):
            scratch.write("\n".join(part) + "\n")
    return held_nets, patches


def session(work, log_name, environment, threads):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", SESSION]
    with open(os.path.join(work, log_name), "w") as log:
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("route_probe:") or "[ERROR" in line:
                print(line, end="", flush=True)
        process.wait()
    return process.returncode, lines


def shape_counts(path):
    with open(path) as handle:
        return collections.Counter(handle.read().splitlines())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="routed .odb or .def")
    parser.add_argument("--work", required=True, help="empty scratch folder")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--margin", type=float, default=5.0, help="um around the ahb_regs cells")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    # The make target's log may already stand in the folder.
    if set(os.listdir(work)) - {"route_probe.log"}:
        sys.exit(f"route_probe: {work} is not empty")
    environment = dict(os.environ, PROBE_WORK=work, PROBE_LEFS=" ".join(os.path.abspath(lef) for lef in arguments.lef),
                       PROBE_MARGIN=str(arguments.margin))
    failures = []
    started = time.time()

    # NET SELECTION
    source = os.path.abspath(arguments.input)
    status, lines = session(work, "select.log", dict(environment, PROBE_STEP="select", PROBE_INPUT=source),
                            arguments.threads)
    if status != 0:
        sys.exit(f"route_probe: FAIL, net selection stopped with status {status} (see {work}/select.log)")
    if source.endswith(".odb"):
        source = os.path.join(work, "input.def")
    with open(os.path.join(work, "chosen.txt")) as handle:
        chosen = set(handle.read().split())
    before_length = float(next(line for line in lines if "chosen wire before" in line).split()[-2])

    # SCRATCH DEF
    scratch = os.path.join(work, "scratch.def")
    held_nets, patches = write_scratch(source, scratch, chosen, arguments.lef[0])
    print(f"route_probe: {held_nets} nets held as special wiring, {len(chosen)} nets without wiring in {scratch}")

    # ROUTING
    status, lines = session(work, "route.log", dict(environment, PROBE_STEP="route", PROBE_INPUT=scratch),
                            arguments.threads)
    errors = [line for line in lines if "[ERROR" in line]
    pins_without_access = [line for line in errors if "DRT-1231" in line]
    if status != 0:
        failures.append(f"routing session stopped with status {status}")
    if errors:
        failures.append(f"{len(errors)} errors ({len(pins_without_access)} DRT-1231)")
    markers = None
    route_time = None
    after_length = None
    for line in lines:
        if line.startswith("route_probe: markers"):
            markers = int(line.split()[-1])
        elif line.startswith("route_probe: global route"):
            times = re.findall(r"([\d.]+) s", line)
            route_time = sum(float(value) for value in times)
        elif line.startswith("route_probe: chosen wire after"):
            after_length = float(line.split()[4])
            if int(line.split()[6]) > 0:
                failures.append(f"{line.split()[6]} chosen nets without wire")
    reported = None
    report = os.path.join(work, "route_drc.rpt")
    if os.path.exists(report):
        with open(report) as handle:
            reported = sum(1 for line in handle if line.startswith("violation type:"))
    if markers is None or markers > 0:
        failures.append(f"{markers} markers after detailed routing")
    if reported is None or reported > 0:
        failures.append(f"{reported} markers in {report}")

    # HELD WIRING
    held = "not compared"
    if status == 0 and os.path.exists(os.path.join(work, "held_after.txt")):
        before = shape_counts(os.path.join(work, "held_before.txt"))
        after = shape_counts(os.path.join(work, "held_after.txt"))
        lost = before - after
        added = after - before
        if lost or sum(added.values()) != patches:
            failures.append(f"held wiring changed: {sum(lost.values())} shapes lost, {sum(added.values())} added "
                            f"against {patches} patches")
            with open(os.path.join(work, "held_changes.txt"), "w") as changes:
                changes.writelines(f"lost {line}\n" for line in sorted(lost.elements()))
                changes.writelines(f"added {line}\n" for line in sorted(added.elements()))
            held = "changed (see held_changes.txt)"
        else:
            held = f"unchanged ({sum(before.values())} shapes and {patches} patches of {held_nets} nets)"
    print(f"route_probe: held wiring {held}")

    elapsed = time.time() - started
    route_text = f"{route_time:.1f} s" if route_time is not None else "no time"
    length_text = f"{after_length:.1f} um" if after_length is not None else "no wire"
    summary = (f"{len(chosen)} nets routed again in {route_text} ({elapsed:.0f} s in all), {len(errors)} errors, "
               f"{len(pins_without_access)} DRT-1231, {markers} markers ({reported} in the report), "
               f"wire {length_text} against {before_length:.1f} um, held wiring {held.split()[0]}")
    if failures:
        print(f"route_probe: FAIL {summary}: " + "; ".join(failures))
        sys.exit(1)
    print(f"route_probe: PASS {summary}")


if __name__ == "__main__":
    main()
