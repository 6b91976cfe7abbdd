SHELL := /bin/bash
PYTHON ?= python3
# --record here writes the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=

.PHONY: all test model-test function function-full function-950 ci clean

all: place

# MODEL AND BENCH
model-test:
	$(PYTHON) -m pytest -q model

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function$(GRADE_SUFFIX)

function-full:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function-full$(GRADE_SUFFIX)

# The 950 MHz grade's bench, at that grade's core_clk period
function-950:
	$(MAKE) --no-print-directory function GRADE=950

test: model-test function-full function-950

# FLOW
include flow/flow.mk
include flow/checks.mk
include flow/owncheck.mk
include flow/handoff.mk
include flow/probe.mk

ci: test xcheck xcheck-bad place check-place check-floorplan check-floorplan-bad check-no-slvt-bad \
	cell-report cell-report-bad scan-sim scan-sim-bad check-spares check-spares-bad mutant-proofs-bad early

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command and the project's own
# checks on the final database. All of them run, and the target fails if any failed.
# The design of record is the ECO's on the routed database (variant eco).
FINAL_ODB = $(ECO_RESULTS)/6_final.odb

.PHONY: signoff
signoff: eco
	@status=0; \
	$(MAKE) --no-print-directory power-sources || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_CORES) $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-spares CHECK_DESIGN=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory check-spares-bad CHECK_DESIGN=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory route-probe || status=1; \
	$(MAKE) --no-print-directory cell-report CHECK_DESIGN=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory scan-sim CHECK_DESIGN=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=6_final CLOCK_RESULTS=$(ECO_RESULTS) || status=1; \
	$(MAKE) --no-print-directory clock-report-bad || status=1; \
	$(MAKE) --no-print-directory clock-report-shift-bad CLOCK_BAD_RESULTS=$(ECO_RESULTS) || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist XCHECK_NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist-bad XCHECK_NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory mutant-proofs || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory views-check-bad || status=1; \
	exit $$status

# The feed points in signoff/situla_rob.power.toml follow the floorplan's M9 straps.
# Sign-off compares the committed file with this one ([[rebuilt]]).
.PHONY: power-sources
power-sources: $(FLOW_RESULTS)/2_floorplan.odb
	@mkdir -p $(FLOW_WORK)/reports
	POWER_ODB=$(FLOW_RESULTS)/2_floorplan.odb POWER_OUT=$(FLOW_WORK)/reports/situla_rob.power.toml \
		openroad -no_init -no_splash -exit scripts/power_sources.tcl

clean:
	rm -rf $(FLOW_WORK) build/signoff
