#!/bin/bash
# Usage: routed_slack.sh REPOSITORY BUILD ECO_SPEF OUT_FOLDER [GRADE]
# Endpoint slacks of BUILD's routed databases on their own extraction, one openroad
# session each (8 threads): the base at FF (hold, as sign-off and as the global-route
# repair read it) and at SS (setup), and the ECO's final database at FF on
# ECO_SPEF (sign-off's extraction, or the flow's eco/6_final.spef).
set -euo pipefail
repository=$(realpath "$1")
build=$(realpath "$2")
eco_spef=$(realpath "$3")
out=$(realpath -m "$4")
grade=${5:-}
here=$(dirname "$(realpath "$0")")
mkdir -p "$out"
base=$build/results/asap7/situla_rob/base
eco=$build/results/asap7/situla_rob/eco
libraries=$build/libraries/libraries.mk

export HOLD_FLOW=$repository PLATFORM_DIR=/opt/orfs/flow/platforms/asap7
export SLACK_SDC=$repository/constraints/situla_rob${grade:+_$grade}_flow.sdc
export SLACK_LIMIT=${SLACK_LIMIT:-200}

session() {
  local name=$1 corner=$2 side=$3 odb=$4 spef=$5 gate_margin=${6:-}
  SLACK_LIBS=$(sed -n "s/^override export ${corner}_LIB_FILES := //p" "$libraries") \
  SLACK_ODB=$odb SLACK_SPEF=$spef SLACK_SIDE=$side SLACK_GATE_MARGIN=$gate_margin SLACK_OUT=$out/$name.tsv \
    openroad -no_init -no_splash -threads 8 -exit "$here/routed_slack.tcl" > "$out/$name.log" 2>&1
  grep -E '^endpoint slack|^worst slack' "$out/$name.log" | sed "s/^/$name: /"
}

# SESSIONS
session base_ff FAST min "$base/6_final.odb" "$base/6_final.spef"
session base_ff_gate FAST min "$base/6_final.odb" "$base/6_final.spef" 20
session base_ss SLOW max "$base/6_final.odb" "$base/6_final.spef" 20
session eco_ff FAST min "$eco/6_final.odb" "$eco_spef"
