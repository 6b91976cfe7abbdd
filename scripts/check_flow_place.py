#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
NOT_FOUND = re.compile(r"STA-\d+\] [a-z ]+ '[^']*' not found")

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
args = parser.parse_args()

misses = []
logs = os.path.join(args.work, "logs", "asap7", "situla_rob", "base")
environment = dict(os.environ, FLOW_WORK=args.work,
                   PLATFORM_DIR=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))

for mode in ("func", "shift"):
    log = os.path.join(args.work, f"check_place_{mode}.log")
    with open(log, "w") as handle:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "check_flow_place.tcl")],
            env=dict(environment, CHECK_MODE=mode), stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    with open(log) as handle:
        text = handle.read()
    done = "check_flow_place: session done" in text or (mode == "shift" and result.returncode == 0)
    if result.returncode != 0 or not done:
        misses.append(f"{mode} session failed with exit code {result.returncode} (see {log})")
    for line in text.splitlines():
        if NOT_FOUND.search(line):
            misses.append(f"{mode} constraints: {line.strip()}")
        elif line.startswith("MISS "):
            misses.append(line[5:])
    if mode == "func":
        for match in re.finditer(r"^Warning: There (?:is|are) \d+ .*$", text, re.M):
            misses.append(f"func constraints: {match.group(0)[9:]} (see {log})")

# Each stage of the flow read the constraints too, before the scan ports were stitched.
stage_logs = sorted(glob.glob(os.path.join(logs, "*.log")))
if not stage_logs:
    misses.append(f"no flow log in {logs}")
for path in stage_logs:
    with open(path, errors="replace") as handle:
        for line in handle:
            if NOT_FOUND.search(line):
                misses.append(f"{os.path.basename(path)}: {line.strip()}")

for text in misses[:100]:
    print(f"MISS {text}")
if misses:
    sys.exit(f"check_flow_place: {len(misses)} misses")
print("check_flow_place: constraints, macros and supplies of the placed design are clean")
