#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    f"{PLATFORM}/lef/asap7_tech_1x_201209.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{PLATFORM}/lef/fakeregfile_64x64.lef",
]
MACRO = "fakeregfile_64x64"
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# Orientations whose LEF pin edge (x = 0) ends up on the west or east side,
# and those that are flipped upside down
PINS_WEST = {"R0", "MX"}
PINS_EAST = {"MY", "R180"}
FLIPPED = {"MX", "R180"}

misses = []


def miss(text):
    misses.append(text)


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def dump(layout):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "layout.txt")
        environment = dict(os.environ, LAYOUT_IN=layout, LAYOUT_DUMP=path, LAYOUT_LEFS=" ".join(LEFS))
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "layout_dump.tcl")],
            env=environment, capture_output=True, text=True, timeout=900)
        if result.returncode != 0 or not os.path.exists(path):
            sys.exit(f"check_floorplan: could not read {layout}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        with open(path) as handle:
            return handle.read().splitlines()


class Layout:
    def __init__(self, lines):
        self.rows = []
        self.insts = {}
        self.pins = collections.defaultdict(dict)
        self.net_pins = collections.defaultdict(list)
        self.ports = collections.defaultdict(list)
        self.supply_layers = set()
        for line in lines:
            field = line.split()
            kind = field[0]
            if kind in ("die", "core"):
                setattr(self, kind, tuple(float(value) for value in field[1:5]))
            elif kind == "row":
                self.rows.append(tuple(float(value) for value in field[1:7]))
            elif kind == "inst":
                self.insts[field[1]] = {
                    "master": field[2], "type": field[3],
                    "box": tuple(float(value) for value in field[4:8]),
                    "orient": field[8], "status": field[9]}
            elif kind == "pin":
                inst, pin, direction, signal, net = field[1:6]
                self.pins[inst][pin] = net
                self.net_pins[net].append((inst, pin, direction))
            elif kind == "port":
                name, direction, signal, net, layer = field[1:6]
                self.ports[name].append({
                    "direction": direction, "signal": signal, "net": net, "layer": layer,
                    "box": tuple(float(value) for value in field[6:10])})
            elif kind == "wire":
                if field[2] in ("POWER", "GROUND"):
                    self.supply_layers.update(field[3:])
        self.port_of_net = {}
        for name, shapes in self.ports.items():
            self.port_of_net.setdefault(shapes[0]["net"], name)

    def area(self, name):
        x0, y0, x1, y1 = self.insts[name]["box"]
        return (x1 - x0) * (y1 - y0)

    def driver(self, net):
        for inst, pin, direction in self.net_pins.get(net, []):
            if direction == "OUTPUT":
                return inst
        return None

    def through_buffers(self, net, limit=40):
        """The net that a chain of buffers and inverters ends in, walking towards its source."""
        for step in range(limit):
            if step and net in self.port_of_net:
                return net
            inst = self.driver(net)
            if inst is None:
                return net
            master = self.insts[inst]["master"]
            if master.startswith("ICG"):
                net = self.pins[inst].get("CLK")
            elif re.match(r"^(BUF|INV|HB|CKINV)", master):
                net = self.pins[inst].get("A")
            else:
                return net
            if net is None:
                return None
        return None

    def loads_through_buffers(self, net, limit=64):
        """Cell input pins reached from a net through buffers and inverters."""
        found = []
        todo = [net]
        seen = set()
        while todo and len(seen) < 100000:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin, direction in self.net_pins.get(net, []):
                if direction != "INPUT":
                    continue
                master = self.insts[inst]["master"]
                if re.match(r"^(BUF|INV|HB)", master) and len(seen) < limit * 100:
                    output = self.pins[inst].get("Y")
                    if output:
                        todo.append(output)
                else:
                    found.append((inst, pin))
        return found


def check_utilization(start, config):
    target = float(config.get("OUTLINE_UTILIZATION", "nan"))
    x0, y0, x1, y1 = start.core
    core_area = (x1 - x0) * (y1 - y0)
    used = sum(start.area(name) for name in start.insts)
    measured = used / core_area
    print(f"check_floorplan: starting utilization {100 * measured:.2f}% "
          f"({used:.0f} of {core_area:.0f} um2), target {100 * target:.0f}%")
    if not abs(measured - target) <= 0.015:
        miss(f"starting utilization {100 * measured:.2f}% is not within 1.5 points of {100 * target:.0f}%")
    width, height = x1 - x0, y1 - y0
    if not abs(width / height - float(config.get("OUTLINE_ASPECT_RATIO", "nan"))) <= 0.02:
        miss(f"core is {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, not 1.6 with the long axis west to east")
    swapped = sum(1 for inst in start.insts.values() if inst["master"].startswith("DFFHQN"))
    if swapped:
        miss(f"{swapped} DFFHQN flops were not swapped to SDFH before the starting utilization was taken")


def check_macros(layout, config):
    x0, y0, x1, y1 = layout.core
    row_height = layout.rows[0][5] if layout.rows else 0.27
    site_width = layout.rows[0][4] if layout.rows else 0.054
    macros = sorted((name for name, inst in layout.insts.items() if inst["master"] == MACRO),
                    key=lambda name: layout.insts[name]["box"][0])
    if len(macros) != 12:
        miss(f"{len(macros)} {MACRO} macros, expected 12")
        return
    north = [name for name in macros if abs(layout.insts[name]["box"][3] - y1) < row_height]
    south = [name for name in macros if abs(layout.insts[name]["box"][1] - y0) < row_height]
    if len(north) != 6 or len(south) != 6:
        miss(f"{len(north)} macros flush with the north core edge and {len(south)} with the south, expected 6 and 6")
        return
    middle = (x0 + x1) / 2
    for side, row in (("north", north), ("south", south)):
        east_end = max(layout.insts[name]["box"][2] for name in row)
        if not 10.0 <= x1 - east_end <= 14.0:
            miss(f"{side} macro row ends {x1 - east_end:.2f} um from the east core edge, expected about 12")
        for name in row:
            box = layout.insts[name]["box"]
            if box[0] < x0 - 1e-4 or box[1] < y0 - 1e-4 or box[2] > x1 + 1e-4 or box[3] > y1 + 1e-4:
                miss(f"macro {name} reaches outside the core")
            if box[0] < middle:
                miss(f"macro {name} starts at x = {box[0]:.2f}, west of the core's middle {middle:.2f}")
            offset = (box[0] - x0) / site_width
            if abs(offset - round(offset)) > 1e-3:
                miss(f"macro {name} at x = {box[0]:.3f} is off the {site_width} um site grid")
            if layout.insts[name]["status"] not in ("FIRM", "LOCKED", "COVER"):
                miss(f"macro {name} is {layout.insts[name]['status']}, not fixed")
        for pair in range(3):
            west, east = row[2 * pair], row[2 * pair + 1]
            west_inst, east_inst = layout.insts[west], layout.insts[east]
            channel = east_inst["box"][0] - west_inst["box"][2]
            if not 5.0 <= channel <= 7.0:
                miss(f"{side} pair {pair}: channel of {channel:.2f} um between {west} and {east}, expected about 6")
            if west_inst["orient"] not in PINS_EAST or east_inst["orient"] not in PINS_WEST:
                miss(f"{side} pair {pair}: orientations {west_inst['orient']} and {east_inst['orient']} "
                     f"do not face the pins of {west} and {east} across their channel")
            for name in (west, east):
                flipped = layout.insts[name]["orient"] in FLIPPED
                if flipped != (side == "south"):
                    miss(f"macro {name} is {layout.insts[name]['orient']}: its read data pins do not face the middle band")

    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0"))
    keep_outs = []
    for name in macros:
        bx0, by0, bx1, by1 = layout.insts[name]["box"]
        keep_outs.append((name, bx0 - halo_x, by0 - halo_y, bx1 + halo_x, by1 + halo_y))
    for name, inst in layout.insts.items():
        if inst["type"] == "BLOCK":
            continue
        cx0, cy0, cx1, cy1 = inst["box"]
        for macro, kx0, ky0, kx1, ky1 in keep_outs:
            if cx0 < kx1 - 1e-4 and cx1 > kx0 + 1e-4 and cy0 < ky1 - 1e-4 and cy1 > ky0 + 1e-4:
                miss(f"cell {name} lies in the keep-out of macro {macro}")
                break
    for row in layout.rows:
        rx0, ry0, rx1, ry1 = row[:4]
        for macro, kx0, ky0, kx1, ky1 in keep_outs:
            if rx0 < kx1 - 1e-4 and rx1 > kx0 + 1e-4 and ry0 < ky1 - 1e-4 and ry1 > ky0 + 1e-4:
                miss(f"a row at y = {ry0:.3f} runs into the keep-out of macro {macro}")
                break


def expected_side(name):
    if name.startswith(("dispatch_", "complete_")):
        return "west"
    if name.startswith(("retire_", "free_", "flush_")):
        return "east"
    if name.startswith("ahb_") or name in ("fabric_clk", "fabric_rst_n"):
        return "north"
    if name.startswith(("scan_in", "scan_out")) or name in ("core_clk", "core_rst_n", "scan_enable", "test_mode"):
        return "south"
    return None


def check_pins(layout):
    dx0, dy0, dx1, dy1 = layout.die
    counted = 0
    for name, shapes in sorted(layout.ports.items()):
        if shapes[0]["signal"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        want = expected_side(base)
        if want is None:
            miss(f"port {name} has no planned edge")
            continue
        shape = shapes[0]
        if shape["layer"] == "-":
            miss(f"port {name} is not placed")
            continue
        px0, py0, px1, py1 = shape["box"]
        sides = []
        if px0 <= dx0 + 1e-3:
            sides.append("west")
        if px1 >= dx1 - 1e-3:
            sides.append("east")
        if py0 <= dy0 + 1e-3:
            sides.append("south")
        if py1 >= dy1 - 1e-3:
            sides.append("north")
        if want not in sides:
            miss(f"port {name} is on the {'/'.join(sides) or 'inside'} edge, planned on the {want} edge")
        centre = (px0 + px1) / 2
        width = dx1 - dx0
        if want == "north" and centre > dx0 + width / 2:
            miss(f"port {name} is in the east half of the north edge")
        if want == "south" and abs(centre - (dx0 + dx1) / 2) > 0.2 * width:
            miss(f"port {name} is {centre:.1f} um along the south edge, not near its centre")
        if shape["layer"] not in SIGNAL_LAYERS:
            miss(f"port {name} is on {shape['layer']}, outside the signal layers M2 to M7")
        counted += 1
    if counted == 0:
        miss("no signal port found")


def check_layers(layout, config):
    if config.get("MIN_ROUTING_LAYER") != "M2" or config.get("MAX_ROUTING_LAYER") != "M7":
        miss(f"routing layers {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')} "
             "in the flow's settings, expected M2 to M7")
    missing = {"M8", "M9"} - layout.supply_layers
    if missing:
        miss(f"no power straps on {' and '.join(sorted(missing))}")
    slvt = sorted({inst["master"] for inst in layout.insts.values() if inst["master"].endswith("_SL")})
    if slvt:
        miss(f"SLVT cells in the layout: {' '.join(slvt)}")


def check_chains(layout, config):
    core_chains = int(config.get("SCAN_CHAINS_CORE", "0"))
    fabric_chains = int(config.get("SCAN_CHAINS_FABRIC", "0"))
    total = core_chains + fabric_chains
    if total != 17:
        miss(f"{core_chains} core_clk and {fabric_chains} fabric_clk chains in the flow's settings, expected 16 and 1")
    scan_flops = {name for name, inst in layout.insts.items() if inst["master"].startswith("SDFH")}
    plain = [name for name, inst in layout.insts.items() if re.match(r"^DFF", inst["master"])]
    if plain:
        miss(f"{len(plain)} flops without scan, for example {plain[0]}")
    if not scan_flops:
        miss("no scan flop in the layout")
        return
    scan_enable = layout.ports.get("scan_enable", [{}])[0].get("net")
    clock_of = {}
    for name in scan_flops:
        root = layout.through_buffers(layout.pins[name].get("CLK"))
        clock_of[name] = layout.port_of_net.get(root)
        enable = layout.through_buffers(layout.pins[name].get("SE"))
        if enable != scan_enable:
            miss(f"scan flop {name} has SE on {enable}, not on scan_enable")
    chained = set()
    lengths = []
    for k in range(total):
        clock = "core_clk" if k < core_chains else "fabric_clk"
        start = layout.ports.get(f"scan_in[{k}]", [{}])[0].get("net")
        end = layout.ports.get(f"scan_out[{k}]", [{}])[0].get("net")
        if start is None or end is None:
            miss(f"chain {k} has no scan_in[{k}] or scan_out[{k}] port")
            continue
        net = start
        length = 0
        while True:
            loads = [(inst, pin) for inst, pin in layout.loads_through_buffers(net) if pin == "SI"]
            if len(loads) != 1:
                if layout.through_buffers(end) == net:
                    break
                miss(f"chain {k} breaks after {length} flops: {len(loads)} SI pins on net {net}")
                break
            inst = loads[0][0]
            if inst in chained:
                miss(f"chain {k} runs into {inst} a second time")
                break
            chained.add(inst)
            length += 1
            if clock_of.get(inst) != clock:
                miss(f"chain {k} holds {inst}, clocked by {clock_of.get(inst)}, not {clock}")
            net = layout.pins[inst].get("QN")
            if net is None:
                miss(f"chain {k} ends at {inst}, whose QN is open")
                break
        if layout.through_buffers(end) != net:
            miss(f"chain {k} does not end on scan_out[{k}]")
        lengths.append(length)
    left = scan_flops - chained
    if left:
        miss(f"{len(left)} scan flops in no chain, for example {sorted(left)[0]}")
    print(f"check_floorplan: chain lengths {' '.join(str(length) for length in lengths)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--start", help="database at the start of placement; default: 2_floorplan.odb beside --odb")
    args = parser.parse_args()

    config = read_config(args.config)
    layout_file = args.odb or args.def_file
    layout = Layout(dump(layout_file))
    start_file = args.start
    if start_file is None and args.odb:
        start_file = os.path.join(os.path.dirname(args.odb), "2_floorplan.odb")
    start = Layout(dump(start_file)) if start_file and start_file != layout_file else layout

    check_utilization(start, config)
    check_macros(layout, config)
    check_pins(layout)
    check_layers(layout, config)
    check_chains(layout, config)

    for text in misses[:200]:
        print(f"MISS {text}")
    if len(misses) > 200:
        print(f"MISS ... and {len(misses) - 200} more")
    if misses:
        sys.exit(f"check_floorplan: {len(misses)} misses in {layout_file}")
    print(f"check_floorplan: {layout_file} meets the floorplan and scan targets")


if __name__ == "__main__":
    main()
