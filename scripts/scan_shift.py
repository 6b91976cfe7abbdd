#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEFS = [
    f"{PLATFORM}/lef/asap7_tech_1x_201209.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{PLATFORM}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{PLATFORM}/lef/fakeregfile_64x64.lef",
]
MACRO_MODEL = os.path.join(ROOT, "rtl", "sim", "fakeregfile_64x64.sv")
BENCH = os.path.join(ROOT, "tests", "scan_shift_tb.sv")
CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+\\?[\w$.\[\]]+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
WINDOW = 64  # shortest stretch of cycles that a chain length is judged on

# The kit's Liberty describes the clock gate by a statetable, which read_liberty
# skips, so its model is written here.
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""
PHYSICAL_CELL = "module {name} ();\nendmodule\n"


def fail(text):
    print(f"scan_shift: FAIL: {text}")
    sys.exit(1)


def run(command, log, timeout, environment=None):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {timeout} s (see {log})")
        except OSError as error:
            fail(f"{command[0]}: {error}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode} (see {log})")
    print(f"scan_shift: {os.path.basename(log)[:-4]} took {time.time() - start:.0f} s")


def chains_in_config(path):
    with open(path) as handle:
        match = re.search(r"^\s*export\s+SCAN_CHAINS_CORE\s*[:?]?=\s*(\d+)", handle.read(), re.M)
    if not match:
        fail(f"no SCAN_CHAINS_CORE in {path}")
    return int(match.group(1))


def bits(text, width):
    if len(text) != width or set(text) - {"0", "1"}:
        raise ValueError(text)
    return [int(text[width - 1 - k]) for k in range(width)]


# A chain of L inverting flops presents in cycle t the value that entered in
# cycle t - L + 1, inverted when L is odd.
def match_length(inputs, outputs, longest):
    cycles = len(inputs)
    pattern_in = sum(bit << t for t, bit in enumerate(inputs))
    pattern_out = sum(bit << t for t, bit in enumerate(outputs))
    closest = None
    for length in range(1, longest + 1):
        span = cycles - length + 1
        mask = (1 << span) - 1
        difference = ((pattern_out >> (length - 1)) ^ pattern_in) & mask
        for wrong_polarity in (False, True):
            inverted = (length % 2 == 1) != wrong_polarity
            misses = (difference ^ (mask if inverted else 0)).bit_count()
            if misses == 0 and not wrong_polarity:
                return length, None
            if closest is None or misses / span < closest[1]:
                closest = (length, misses / span, wrong_polarity)
    return None, closest


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="placed or routed database (.odb) or netlist (.v)")
parser.add_argument("--work", required=True)
parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
parser.add_argument("--jobs", type=int, default=8)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

work = os.path.abspath(args.work)
design = os.path.abspath(args.design)
os.makedirs(work, exist_ok=True)
if not os.path.isfile(design):
    fail(f"no design at {args.design}")
core_chains = chains_in_config(args.config)
chains = core_chains + 1

# NETLIST AND CLOCK DOMAINS
netlist = os.path.join(work, "situla_rob.v")
domains = os.path.join(work, "domains.txt")
for path in (netlist, domains):
    if os.path.exists(path):
        os.remove(path)
run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(HERE, "check_netlist.tcl")],
    os.path.join(work, "netlist.log"), 600,
    dict(os.environ, CHECK_DESIGN=design, CHECK_LEFS=" ".join(LEFS), CHECK_NETLIST=netlist, CHECK_DOMAINS=domains))
for path in (netlist, domains):
    if not os.path.isfile(path):
        fail(f"openroad wrote no {path}")
counts = {}
with open(domains) as handle:
    for line in handle:
        clock, count = line.split()
        counts[clock] = int(count)
core_flops = counts.pop("core_clk", 0)
fabric_flops = counts.pop("fabric_clk", 0)
if counts:
    fail(f"scan flops on no clock port: {counts}")
total_flops = core_flops + fabric_flops
if core_flops < core_chains or fabric_flops == 0:
    fail(f"{core_flops} core_clk and {fabric_flops} fabric_clk scan flops found")

# CELL MODELS
cells = os.path.join(work, "cells.v")
libraries = sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_*.lib*"))
if len(libraries) < 15:
    fail(f"only {len(libraries)} typical Liberty files in {PLATFORM}/lib/NLDM")
script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], os.path.join(work, "cells.log"), 600)

with open(cells) as handle:
    modeled = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
with open(netlist) as handle:
    used = set(CELL.findall(handle.read())) - {"module"}
written = []
for name in sorted(used - modeled - {"fakeregfile_64x64"}):
    if name.startswith("ICG"):
        written.append(CLOCK_GATE.format(name=name))
    elif PHYSICAL.match(name):
        written.append(PHYSICAL_CELL.format(name=name))
    else:
        fail(f"no simulation model for {name}")
written_models = os.path.join(work, "written_cells.v")
with open(written_models, "w") as handle:
    handle.write("\n".join(written))

# BUILD
# The macros see arbitrary enables while the chains shift, so the model's row
# conflict assertion is left out.
objects = os.path.join(work, "obj")
run(["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "--timescale", "1ns/1ps",
     "-Wno-fatal", "-Wno-lint", "-Wno-style", "--no-assert", "--x-assign", "unique", "--x-initial", "unique",
     "--build-jobs", str(args.jobs), "-Mdir", objects, "-o", "scan_shift",
     BENCH, netlist, cells, written_models, MACRO_MODEL],
    os.path.join(work, "verilator.log"), 1800)

# SHIFT
cycles = total_flops + WINDOW
trace = os.path.join(work, "scan_shift.trace")
run([os.path.join(objects, "scan_shift"), f"+cycles={cycles}", f"+seed={args.seed}", f"+trace={trace}",
     "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], os.path.join(work, "simulation.log"), 900)

if not os.path.isfile(trace):
    fail(f"the simulation wrote no {trace}")
inputs = [[] for _ in range(chains)]
outputs = [[] for _ in range(chains)]
with open(trace) as handle:
    for number, line in enumerate(handle, 1):
        try:
            scan_in, scan_out = line.split()
            values_in, values_out = bits(scan_in, chains), bits(scan_out, chains)
        except ValueError:
            fail(f"line {number} of {trace} unreadable: {line.strip()}")
        for k in range(chains):
            inputs[k].append(values_in[k])
            outputs[k].append(values_out[k])
if len(inputs[0]) != cycles:
    fail(f"{len(inputs[0])} of {cycles} cycles in {trace}")

# CHAINS
shortest, remainder = divmod(core_flops, core_chains)
expected = {k: {shortest, shortest + 1} if remainder else {shortest} for k in range(core_chains)}
expected[core_chains] = {fabric_flops}
failed = 0
found_total = 0
print(f"{'chain':>5}  {'clock':10}  {'length':>6}  {'expected':>8}  result")
for k in range(chains):
    clock = "core_clk" if k < core_chains else "fabric_clk"
    length, closest = match_length(inputs[k], outputs[k], cycles - WINDOW)
    wanted = "-".join(str(value) for value in sorted(expected[k]))
    if length is None:
        failed += 1
        tail = outputs[k][-WINDOW:]
        if len(set(tail)) == 1:
            cause = f"output stuck at {tail[0]}"
        else:
            length_near, share, polarity = closest
            cause = f"no length fits, nearest {length_near} with {share:.0%} of cycles wrong"
            if polarity:
                cause += " and inverted"
        print(f"{k:>5}  {clock:10}  {'-':>6}  {wanted:>8}  FAIL ({cause})")
        continue
    found_total += length
    if length in expected[k]:
        print(f"{k:>5}  {clock:10}  {length:>6}  {wanted:>8}  PASS")
    else:
        failed += 1
        print(f"{k:>5}  {clock:10}  {length:>6}  {wanted:>8}  FAIL (length)")

print(f"scan_shift: {total_flops} scan flops ({core_flops} core_clk, {fabric_flops} fabric_clk), "
      f"{found_total} shifted through the chains in {cycles} cycles")
if failed:
    fail(f"{failed} of {chains} chains")
if found_total != total_flops:
    fail(f"{total_flops - found_total} scan flops lie on no chain")
print("scan_shift: PASS")
