SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/situla_rob.toml

.PHONY: all test model-test function function-full signoff-early ci clean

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

clean:
	rm -rf build/flow build/signoff
