CHECK_WORK ?= build/checks$(GRADE_SUFFIX)
CHECK_DESIGN ?= $(FLOW_WORK)/results/asap7/situla_rob/base/3_place.odb
CHECK_JOBS ?= 8
CHECK_PYTHON ?= python3
XCHECK_SOURCE ?= .

# The flow may be writing next to the design, so every check reads a copy.
CHECK_COPY = $(CHECK_WORK)/$(notdir $(CHECK_DESIGN))

define copy_design
	@test -f $(CHECK_DESIGN) || { echo "no design at $(CHECK_DESIGN)"; exit 1; }
	@mkdir -p $(CHECK_WORK)
	@if [ "$(abspath $(CHECK_DESIGN))" != "$(abspath $(CHECK_COPY))" ]; then cp $(CHECK_DESIGN) $(CHECK_COPY); fi
endef

.PHONY: scan-sim scan-sim-bad xcheck xcheck-bad cell-report cell-report-bad

# SCAN SHIFT
scan-sim:
	$(copy_design)
	$(CHECK_PYTHON) scripts/scan_shift.py --design $(CHECK_COPY) --work $(CHECK_WORK)/scan_shift --jobs $(CHECK_JOBS)

# One link of chain 2 is opened and two links of chain 9 are swapped in a copy of the database.
scan-sim-bad:
	$(copy_design)
	SCAN_CASE_IN=$(CHECK_COPY) SCAN_CASE_OUT=$(CHECK_WORK)/scan_chain_faults.odb \
		openroad -no_init -no_splash -exit tests/cases/scan_chain_faults.tcl > $(CHECK_WORK)/scan_chain_faults.log 2>&1
	@if $(CHECK_PYTHON) scripts/scan_shift.py --design $(CHECK_WORK)/scan_chain_faults.odb \
		--work $(CHECK_WORK)/scan_shift_bad --jobs $(CHECK_JOBS) > $(CHECK_WORK)/scan_shift_bad.log 2>&1; then \
		cat $(CHECK_WORK)/scan_shift_bad.log; echo "scan_shift.py accepted tests/cases/scan_chain_faults.tcl"; exit 1; fi
	@cat $(CHECK_WORK)/scan_shift_bad.log
	@grep -Eq '^ +2  core_clk .* FAIL \(output stuck' $(CHECK_WORK)/scan_shift_bad.log
	@grep -Eq '^ +9  core_clk .* FAIL \(length\)' $(CHECK_WORK)/scan_shift_bad.log

# RESET X CHECK
XCHECK_FILES = $(shell $(CHECK_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# The check on the RTL under $(1), in work folder $(2)
define run_xcheck
mkdir -p $(2) && \
iverilog -g2012 -s reset_xcheck_tb -o $(2)/reset_xcheck.vvp \
	$(addprefix $(1)/,$(XCHECK_FILES)) rtl/sim/fakeregfile_64x64.sv tests/reset_xcheck_tb.sv && \
for inputs in unknown random; do \
	timeout 300 vvp -n $(2)/reset_xcheck.vvp +inputs=$$inputs | tee $(2)/reset_xcheck_$$inputs.log || exit 1; \
	grep -q '^reset_xcheck: PASS' $(2)/reset_xcheck_$$inputs.log || exit 1; \
done
endef

xcheck:
	set -o pipefail; $(call run_xcheck,$(XCHECK_SOURCE),$(CHECK_WORK)/xcheck)

# flush_valid loses its reset in a patched copy of the RTL.
xcheck-bad:
	rm -rf $(CHECK_WORK)/xcheck_bad
	mkdir -p $(CHECK_WORK)/xcheck_bad/source
	cp -r rtl $(CHECK_WORK)/xcheck_bad/source/
	patch -s -p1 -d $(CHECK_WORK)/xcheck_bad/source < tests/cases/xcheck_flush_valid_no_reset.patch
	@set -o pipefail; if ( $(call run_xcheck,$(CHECK_WORK)/xcheck_bad/source,$(CHECK_WORK)/xcheck_bad) ) \
		> $(CHECK_WORK)/xcheck_bad.log 2>&1; then \
		cat $(CHECK_WORK)/xcheck_bad.log; echo "xcheck accepted tests/cases/xcheck_flush_valid_no_reset.patch"; exit 1; fi
	@cat $(CHECK_WORK)/xcheck_bad.log
	@grep -q '^reset_xcheck: flush_valid has 1 unknown bits' $(CHECK_WORK)/xcheck_bad.log

# CELL REPORT
cell-report:
	$(copy_design)
	$(CHECK_PYTHON) scripts/cell_report.py $(CHECK_COPY) --work $(CHECK_WORK)

cell-report-bad:
	@mkdir -p $(CHECK_WORK)
	@for case in netlist_slvt netlist_low_rvt; do \
		if $(CHECK_PYTHON) scripts/cell_report.py tests/cases/$$case.v > $(CHECK_WORK)/cell_report_$$case.log 2>&1; then \
			cat $(CHECK_WORK)/cell_report_$$case.log; echo "cell_report.py accepted tests/cases/$$case.v"; exit 1; fi; \
		cat $(CHECK_WORK)/cell_report_$$case.log; \
	done
	@grep -q 'MISS 1 SLVT instances' $(CHECK_WORK)/cell_report_netlist_slvt.log
	@grep -q 'MISS RVT share 25.0%' $(CHECK_WORK)/cell_report_netlist_low_rvt.log

# SPARE CELLS
# The spare field of a database (CHECK_DESIGN, the placed one by default).
.PHONY: check-spares check-spares-bad spare-map
check-spares:
	$(copy_design)
	SPARE_ODB=$(CHECK_COPY) openroad -no_init -no_splash -exit scripts/check_spares.tcl \
		> $(CHECK_WORK)/check_spares.log 2>&1 || { cat $(CHECK_WORK)/check_spares.log; exit 1; }
	@grep -E '^(MISS|check_spares)' $(CHECK_WORK)/check_spares.log
	@grep -q '^check_spares: PASS' $(CHECK_WORK)/check_spares.log

# A copy of the database in which one spare output drives a logic pin, one spare
# input leaves its tie, and the two sets beside the AHB block lose their NOR2s.
check-spares-bad:
	$(copy_design)
	SPARE_CASE_IN=$(CHECK_COPY) SPARE_CASE_OUT=$(CHECK_WORK)/spare_faults.odb \
		openroad -no_init -no_splash -exit tests/cases/spare_faults.tcl > $(CHECK_WORK)/spare_faults.log 2>&1 \
		|| { cat $(CHECK_WORK)/spare_faults.log; exit 1; }
	@if SPARE_ODB=$(CHECK_WORK)/spare_faults.odb openroad -no_init -no_splash -exit scripts/check_spares.tcl \
		> $(CHECK_WORK)/check_spares_bad.log 2>&1; then \
		cat $(CHECK_WORK)/check_spares_bad.log; echo "check_spares.tcl accepted tests/cases/spare_faults.tcl"; exit 1; fi
	@grep -E '^(MISS|check_spares)' $(CHECK_WORK)/check_spares_bad.log
	@grep -q '^MISS spare_.* drives net ' $(CHECK_WORK)/check_spares_bad.log
	@grep -q '^MISS spare_.* is not on a tie cell of set ' $(CHECK_WORK)/check_spares_bad.log
	@grep -q '^MISS the sets nearest the AHB register block .* hold 0 nor2, L1 needs 2' $(CHECK_WORK)/check_spares_bad.log

# The spare map of the ECO's final database, committed as doc/spares$(GRADE_SUFFIX).rst
spare-map:
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "no database at $(ECO_RESULTS)/6_final.odb"; exit 1; }
	SPARE_ODB=$(ECO_RESULTS)/6_final.odb SPARE_MAP=doc/spares$(GRADE_SUFFIX).rst \
		openroad -no_init -no_splash -exit scripts/spare_map.tcl
