# NETLIST RESET X CHECK
# The reset check of tests/reset_xcheck_tb.sv on a gate netlist, with the kit's cell models, in which an
# unknown propagates through every gate and flop instead of taking the else branch of an if.
XCHECK_NETLIST ?= $(ECO_RESULTS)/6_final.v
XCHECK_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XCHECK_CELLS = $(addprefix $(XCHECK_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
XCHECK_INPUTS ?= unknown random

# The check on netlist $(1), in work folder $(2). The kit has Verilog models for RVT cells only, so the
# copy names each LVT cell by its RVT twin, which has the same function.
define run_xcheck_netlist
for model in $(XCHECK_CELLS) $(1); do test -f $$model || { echo "xcheck-netlist: $$model is missing"; exit 1; }; done && \
mkdir -p $(2) && \
sed 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' $(1) > $(2)/situla_rob.v && \
{ iverilog -g2012 -s reset_xcheck_tb -o $(2)/reset_xcheck.vvp $(XCHECK_CELLS) $(2)/situla_rob.v \
	rtl/sim/fakeregfile_64x64.sv tests/reset_xcheck_tb.sv > $(2)/build.log 2>&1 || { cat $(2)/build.log; exit 1; }; } && \
for inputs in $(XCHECK_INPUTS); do \
	timeout 300 vvp -n $(2)/reset_xcheck.vvp +inputs=$$inputs +netlist | tee $(2)/reset_xcheck_$$inputs.log || exit 1; \
	grep -q '^reset_xcheck: PASS' $(2)/reset_xcheck_$$inputs.log || exit 1; \
done
endef

.PHONY: xcheck-netlist xcheck-netlist-bad
xcheck-netlist:
	set -o pipefail; $(call run_xcheck_netlist,$(XCHECK_NETLIST),$(CHECK_WORK)/xcheck_netlist)

# retire_split.flush_pending[0] loses its reset in a copy of the netlist (tests/cases/netlist_cut_reset.py),
# and the unknown must reach the east outputs after release.
xcheck-netlist-bad:
	@test -f $(XCHECK_NETLIST) || { echo "xcheck-netlist-bad: $(XCHECK_NETLIST) is missing"; exit 1; }
	rm -rf $(CHECK_WORK)/xcheck_netlist_bad
	mkdir -p $(CHECK_WORK)/xcheck_netlist_bad
	$(CHECK_PYTHON) tests/cases/netlist_cut_reset.py $(XCHECK_NETLIST) $(CHECK_WORK)/xcheck_netlist_bad/cut.v \
		--register 'retire_split.flush_pending[0]'
	@set -o pipefail; if ( $(call run_xcheck_netlist,$(CHECK_WORK)/xcheck_netlist_bad/cut.v,$(CHECK_WORK)/xcheck_netlist_bad) ) \
		> $(CHECK_WORK)/xcheck_netlist_bad.log 2>&1; then \
		cat $(CHECK_WORK)/xcheck_netlist_bad.log; echo "xcheck-netlist accepted the cut reset"; exit 1; fi
	@cat $(CHECK_WORK)/xcheck_netlist_bad.log
	@grep -Eq '^reset_xcheck: flush_valid has 1 unknown bits at [0-9]+ ps, after release' $(CHECK_WORK)/xcheck_netlist_bad.log

# CLOCK REPORT, SHIFT MODE
# Passes only when the report rejects both bad cases on the design of record in shift mode: a clock gate
# that passes no edge (tests/cases/clock_gate_disabled.sdc), and a register moved onto a net that no clock
# drives (tests/cases/clock_register_cut.tcl).
CLOCK_BAD_RESULTS ?= $(ECO_RESULTS)

.PHONY: clock-report-shift-bad
clock-report-shift-bad:
	@test -f $(CLOCK_BAD_RESULTS)/6_final.odb || { echo "no design at $(CLOCK_BAD_RESULTS)/6_final.odb"; exit 1; }
	@mkdir -p $(FLOW_WORK)/reports/clock $(FLOW_WORK)/checks
	@corner=slow; if $(call clock_session,shift,6_final,tests/cases/clock_gate_disabled.sdc,bad_gate.txt,$(CLOCK_BAD_RESULTS)); then \
		cat $(FLOW_WORK)/reports/clock/bad_gate.txt; echo "clock_report.tcl accepted tests/cases/clock_gate_disabled.sdc"; exit 1; fi
	@cat $(FLOW_WORK)/reports/clock/bad_gate.txt
	@grep -Eq '^  FAIL [0-9]+ register clock pins behind .*payload\.write_gate\.u_icg with no clock arrival' \
		$(FLOW_WORK)/reports/clock/bad_gate.txt
	BAD_IN=$(CLOCK_BAD_RESULTS)/6_final.odb BAD_OUT=$(FLOW_WORK)/checks/6_final_clock_cut.odb \
		openroad -no_init -no_splash -threads 1 -exit tests/cases/clock_register_cut.tcl > $(FLOW_WORK)/checks/clock_register_cut.log 2>&1
	@corner=slow; if $(call clock_session,shift,6_final_clock_cut,$(CONSTRAINTS)_shift.sdc,bad_cut.txt,$(FLOW_WORK)/checks); then \
		cat $(FLOW_WORK)/reports/clock/bad_cut.txt; echo "clock_report.tcl accepted the register off its clock tree"; exit 1; fi
	@cat $(FLOW_WORK)/reports/clock/bad_cut.txt
	@grep -q '^  FAIL 1 registers are reached by no clock' $(FLOW_WORK)/reports/clock/bad_cut.txt

# MUTANT PROOFS
# Each line of tests/formal/mutant_proofs.txt names a proof, its task and the recorded result. A task that
# times out, cannot run or gives another result fails the target. SBY takes the paths in [files] from the
# folder it runs in, so it runs in tests/formal.
FORMAL_WORK = $(CHECK_WORK)/formal
FORMAL_MUTANT = build/formal/mutant
FORMAL_TIMEOUT ?= 3600

# The mutated rows of rob_status.sv, in a copy that the status proof reads as module rob_status_mutant
define formal_mutant
	rm -rf $(FORMAL_MUTANT)
	mkdir -p $(FORMAL_MUTANT)/rtl $(FORMAL_WORK)
	cp rtl/rob_status.sv $(FORMAL_MUTANT)/rtl/
	patch -s -p1 -d $(FORMAL_MUTANT) < tests/formal/status_idle_done.patch
endef

.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs:
	$(formal_mutant)
	@status=0; while read proof task recorded; do \
		rm -rf $(FORMAL_WORK)/$${proof}_$$task; \
		( cd tests/formal && timeout -k 30 $(FORMAL_TIMEOUT) sby -f --prefix $(abspath $(FORMAL_WORK))/$$proof $$proof.sby $$task ) \
			> $(FORMAL_WORK)/$${proof}_$$task.log 2>&1; \
		result=$$(cut -d' ' -f1 $(FORMAL_WORK)/$${proof}_$$task/status 2>/dev/null); \
		seconds=$$(cut -d' ' -f3 $(FORMAL_WORK)/$${proof}_$$task/status 2>/dev/null); \
		if [ "$$result" = "$$recorded" ]; then \
			echo "mutant-proofs: $$proof $$task $$result in $${seconds:-?} s"; \
		else \
			echo "mutant-proofs: FAIL $$proof $$task gave $${result:-no result}, recorded $$recorded (see $(FORMAL_WORK)/$${proof}_$$task.log)"; \
			status=1; \
		fi; \
	done < tests/formal/mutant_proofs.txt; exit $$status

# The split's grant rule, which the head return proof assumes, on a copy of rob_retire_split whose
# window ignores the payload look-ahead. The proof must fail.
mutant-proofs-bad:
	rm -rf $(FORMAL_WORK)/bad
	mkdir -p $(FORMAL_WORK)/bad/rtl
	cp rtl/rob_retire_split.sv $(FORMAL_WORK)/bad/rtl/
	patch -s -p1 -d $(FORMAL_WORK)/bad < tests/cases/split_present_ignored.patch
	sed -e 's|^\.\./\.\./rtl/rob_retire_split.sv|$(abspath $(FORMAL_WORK))/bad/rtl/rob_retire_split.sv|' \
		-e 's|^\.\./\.\./|$(abspath .)/|' -e 's|^\([a-z_]*\.s\?v\)$$|$(abspath tests/formal)/\1|' \
		tests/formal/split_grant_rule.sby > $(FORMAL_WORK)/bad/split_grant_rule.sby
	@if timeout -k 30 $(FORMAL_TIMEOUT) sby -f --prefix $(FORMAL_WORK)/bad/split_grant_rule $(FORMAL_WORK)/bad/split_grant_rule.sby prove \
		> $(FORMAL_WORK)/bad/split_grant_rule.log 2>&1; then \
		tail -5 $(FORMAL_WORK)/bad/split_grant_rule.log; echo "split_grant_rule passed tests/cases/split_present_ignored.patch"; exit 1; fi
	@grep -E 'summary|DONE' $(FORMAL_WORK)/bad/split_grant_rule.log
	@grep -q '^FAIL' $(FORMAL_WORK)/bad/split_grant_rule_prove/status
