SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/situla_rob.toml

.PHONY: all test model-test function function-full ci clean

all: place

# MODEL AND BENCH
model-test:
	$(PYTHON) -m pytest -q model

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/function

function-full:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function-full

test: model-test function-full

# FLOW
include flow/flow.mk
include flow/checks.mk

ci: test xcheck xcheck-bad place check-place check-floorplan check-floorplan-bad check-no-slvt-bad \
	cell-report cell-report-bad scan-sim scan-sim-bad early

# SIGN-OFF
# Every level from a clean checkout to GDS, then the sign-off command and the project's own
# checks on the final database. All of them run, and the target fails if any failed.
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb

.PHONY: signoff
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory cell-report CHECK_DESIGN=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory scan-sim CHECK_DESIGN=$(FINAL_ODB) || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=6_final || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
