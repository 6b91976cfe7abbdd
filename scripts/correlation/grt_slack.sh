#!/bin/bash
# Usage: grt_slack.sh REPOSITORY BUILD SCRATCH OUT [GRADE]
# Runs the global-route stage again from BUILD's tree database in SCRATCH, with the
# flow's own settings and 8 threads, and writes its endpoint slacks to OUT.
set -euo pipefail
repository=$(realpath "$1")
build=$(realpath "$2")
scratch=$3
out=$(realpath -m "$4")
grade=${5:-}
here=$(dirname "$(realpath "$0")")

# SCRATCH WORK FOLDER
rm -rf "$scratch"
mkdir -p "$scratch/results/asap7/situla_rob/base"
cp -r "$build/libraries" "$scratch/"
cp "$build/results/asap7/situla_rob/base/4_cts.odb" "$build/results/asap7/situla_rob/base/4_cts.sdc" \
  "$scratch/results/asap7/situla_rob/base/"
scratch=$(realpath "$scratch")

# STAGE
# The command line is the flow's own (ORFS_ROUTE in flow/flow.mk), with this hook.
command=$(make --no-print-directory -C "$repository" --eval 'print-route-command: ; $(info $(ORFS_ROUTE))@true' \
  print-route-command FLOW_WORK="$scratch" FLOW_CORES=8 ${grade:+GRADE=$grade})
cd "$repository"
export HOLD_FLOW=$repository HOLD_OUT=$out HOLD_LIMIT=${HOLD_LIMIT:-100}
eval "$command POST_GLOBAL_ROUTE_TCL=$here/grt_slack.tcl do-grt"
cp "$scratch/logs/asap7/situla_rob/base/5_1_grt.log" "${out%.*}.log"
grep -E 'hold buffers|^worst slack|^tns|endpoint slack' "${out%.*}.log"
