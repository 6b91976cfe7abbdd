#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*)\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
BUFFER = re.compile(r"^(BUF|HB)")
CONE_LEVELS = 4
DEEPEST_LEVEL = 8


def main():
    parser = argparse.ArgumentParser(description="Ties the reset inputs of one register's next-state logic inactive.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", default="retire.flush_valid")
    parser.add_argument("--reset", default="core_rst_n")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    # INSTANCES AND NETS
    instances = {}
    loads = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(2), match.group(4), match.group(6)
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins, match)
        for pin, net in pins.items():
            if pin == "Y":
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    # RESET TREE
    # Only non-inverting buffers are followed, so every net found carries the active-low reset.
    reset_nets = set()
    nets = [arguments.reset]
    while nets:
        net = nets.pop()
        reset_nets.add(net)
        for name, pin in loads.get(net, []):
            cell, pins, _ = instances[name]
            if BUFFER.match(cell) and pin == "A":
                nets.append(pins["Y"])

    # REGISTER AND ITS NEXT-STATE CONE
    prefix = arguments.register + "$"
    registers = [name for name in instances if name.lstrip("\\").startswith(prefix)]
    if len(registers) != 1:
        print(f"netlist_cut_reset: {len(registers)} registers named {arguments.register}")
        sys.exit(1)
    register = registers[0]

    # Every reset input within CONE_LEVELS is cut. Where the repairs pushed the
    # reset deeper, the search goes on to the first level that has one.
    cuts = []
    level = [instances[register][1]["D"]]
    for depth in range(1, DEEPEST_LEVEL + 1):
        if cuts and depth > CONE_LEVELS:
            break
        next_level = []
        for net in level:
            name = drivers.get(net)
            if name is None:
                continue
            for pin, input_net in instances[name][1].items():
                if pin == "Y":
                    continue
                if input_net in reset_nets:
                    cuts.append((name, pin, input_net))
                else:
                    next_level.append(input_net)
        level = next_level
    if not cuts:
        print(f"netlist_cut_reset: no reset input within {DEEPEST_LEVEL} levels of {register}/D")
        sys.exit(1)

    # EDIT
    edits = {}
    for name, pin, net in cuts:
        edits.setdefault(name, []).append((pin, net))
    pieces = []
    position = 0
    for name in sorted(edits, key=lambda key: instances[key][2].start()):
        match = instances[name][2]
        body = match.group(0)
        for pin, net in edits[name]:
            body = re.sub(r"\." + pin + r"\(\s*" + re.escape(net) + r"\s*\)", f".{pin}(1'b1)", body)
        pieces.append(text[position:match.start()])
        pieces.append(body)
        position = match.end()
    pieces.append(text[position:])
    open(arguments.output, "w").write("".join(pieces))

    for name, pin, net in cuts:
        print(f"netlist_cut_reset: {name.lstrip(chr(92))}/{pin} ({net}) tied to 1")


if __name__ == "__main__":
    main()
