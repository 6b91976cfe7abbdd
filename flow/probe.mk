# ROUTE PROBE
# The signal nets around the AHB register block lose their wiring and are routed
# again in a scratch session from the final DEF, while every other net is held
# as special wiring (scripts/route_probe.py). The target fails on a router
# error, on a marker left after detailed routing, and on any change to the held
# wiring, so it shows whether a local change there routes in one try.
PROBE_WORK ?= $(FLOW_WORK)/route_probe
PROBE_INPUT ?= $(firstword $(wildcard $(ECO_RESULTS)/6_final.def) $(ECO_RESULTS)/6_final.odb)
PROBE_MARGIN ?= 10.0
PROBE_THREADS ?= 4
PROBE_TECH_LEF = $(FLOW_HOME)/platforms/asap7/$(shell sed -n 's|^export TECH_LEF *= *$$(PLATFORM_DIR)/||p' \
	$(FLOW_HOME)/platforms/asap7/config.mk)
PROBE_LEFS = $(PROBE_TECH_LEF) \
	$$(sed -n 's/^override export \(SC_LEF\|ADDITIONAL_LEFS\) := //p' $(FLOW_WORK)/libraries/libraries.mk)

.PHONY: route-probe
route-probe:
	@test -f $(PROBE_INPUT) || { echo "no routed database at $(PROBE_INPUT)"; exit 1; }
	@test -f $(FLOW_WORK)/libraries/libraries.mk || { echo "no library list in $(FLOW_WORK)/libraries"; exit 1; }
	rm -rf $(PROBE_WORK) && mkdir -p $(PROBE_WORK)
	set -o pipefail; $(FLOW_PYTHON) scripts/route_probe.py --input $(PROBE_INPUT) --work $(PROBE_WORK) \
		--margin $(PROBE_MARGIN) --threads $(PROBE_THREADS) --lef $(PROBE_LEFS) 2>&1 | tee $(PROBE_WORK)/route_probe.log
