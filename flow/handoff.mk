# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty timing models for each corner, netlist, parasitics and
# constraints of the final database (the ECO's), in build/views. Each corner takes
# two sessions: one writes the delays with the SDC's drivers, the other the timing
# models on those delays (scripts/write_views.tcl). The late view serves setup and
# the early view hold. Next to the committed SDC files, which need the sign-off
# tools' sdc.tcl, go self-contained ones for each mode and corner
# (scripts/resolve_sdc.tcl).
VIEWS ?= $(FLOW_WORK)/../views$(GRADE_SUFFIX)
VIEW_RESULTS ?= $(ECO_RESULTS)
VIEW_WORK ?= $(HANDOFF)/views
VIEW_LIB_LIST = $(CLOCK_LIB_LIST)
VIEW_CORNERS = slow typ fast
VIEW_SESSION = openroad -no_init -no_splash -threads 3 -exit scripts/write_views.tcl

define view_session
	VIEW=$(1) VIEW_CORNER=$$corner VIEW_LIBS="$$($(VIEW_LIB_LIST))" VIEW_ODB=$(VIEW_RESULTS)/6_final.odb \
		VIEW_SDC=$(CONSTRAINTS)_func.sdc VIEW_SPEF=$(VIEW_RESULTS)/6_final.spef \
		VIEW_DELAYS=$(VIEW_WORK)/delays_$$corner VIEW_OUT=$(2) $(VIEW_SESSION) > $(3) 2>&1 || { cat $(3); exit 1; }
endef

# One session of scripts/resolve_sdc.tcl on the netlist and SPEF views at $$corner:
# step, SDC that it reads, self-contained SDC that it writes (resolve only), and the
# stem of its log and slack table.
define resolve_session
	RESOLVE_LIBS="$$($(VIEW_LIB_LIST))" RESOLVE_NETLIST=$(VIEWS)/situla_rob.v RESOLVE_SPEF=$(VIEWS)/situla_rob.spef \
		RESOLVE_CORNER=$$corner RESOLVE_STEP=$(1) RESOLVE_SDC=$(2) RESOLVE_OUT=$(3) RESOLVE_SLACK=$(4).tsv \
		sta -no_init -no_splash -threads 3 -exit scripts/resolve_sdc.tcl > $(4).log 2>&1 \
		|| { grep -v 'Warning 1212' $(4).log; exit 1; }; \
	grep '^resolve_sdc:' $(4).log
endef

.PHONY: views
views: $(VIEW_RESULTS)/6_final.gds
	@rm -rf $(VIEWS) $(VIEW_WORK) && mkdir -p $(VIEWS) $(VIEW_WORK)
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/situla_rob.gds
	cp $(VIEW_RESULTS)/6_final.v $(VIEWS)/situla_rob.v
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/situla_rob.spef
	cp $(CONSTRAINTS)_func.sdc $(VIEWS)/situla_rob_func.sdc
	cp $(CONSTRAINTS)_shift.sdc $(VIEWS)/situla_rob_shift.sdc
	SPARE_ODB=$(VIEW_RESULTS)/6_final.odb SPARE_MAP=$(VIEWS)/situla_rob_spares.rst \
		openroad -no_init -no_splash -exit scripts/spare_map.tcl
	@corner=slow; $(call view_session,lef,$(VIEWS)/situla_rob.lef,$(VIEWS)/lef.log)
	@for corner in $(VIEW_CORNERS); do \
		delays=$(VIEW_WORK)/delays_$$corner; model=$(VIEW_WORK)/situla_rob_$$corner; \
		$(call view_session,delays,$$delays,$$delays.log); \
		$(FLOW_PYTHON) scripts/derate_sdf.py $$delays.sdf $$delays.sdc \
			--nominal $${delays}_nominal.sdf --derated $${delays}_derated.sdf --early $${delays}_early.sdf || exit 1; \
		$(FLOW_PYTHON) scripts/derate_sdf.py $${delays}_isolated.sdf $$delays.sdc \
			--nominal $${delays}_isolated_nominal.sdf --early $${delays}_isolated_early.sdf || exit 1; \
		$(call view_session,lib,$$model,$(VIEWS)/lib_$$corner.log); \
		$(FLOW_PYTHON) scripts/merge_view.py $${model}_nominal.lib $${model}_derated.lib $(VIEWS)/situla_rob_$$corner.lib \
			--isolated $${model}_isolated_nominal.lib --shared $$delays.shared || exit 1; \
		$(FLOW_PYTHON) scripts/merge_view.py $${model}_early.lib $${model}_derated.lib $(VIEWS)/situla_rob_$${corner}_early.lib \
			--isolated $${model}_isolated_early.lib --shared $$delays.shared --capacitance $$delays.caps || exit 1; \
		rm -f $$delays*.sdf; \
	done
	@for mode in func shift; do for corner in $(VIEW_CORNERS); do \
		$(call resolve_session,resolve,$(CONSTRAINTS)_$$mode.sdc,$(VIEWS)/situla_rob_$${mode}_$$corner.sdc,$(VIEW_WORK)/sdc_$${mode}_$$corner); \
	done; done
	@for view in situla_rob.gds situla_rob.v situla_rob.spef situla_rob.lef situla_rob_spares.rst \
		$(foreach corner,$(VIEW_CORNERS),situla_rob_$(corner).lib situla_rob_$(corner)_early.lib \
			situla_rob_func_$(corner).sdc situla_rob_shift_$(corner).sdc); do \
		test -s $(VIEWS)/$$view || { echo "views: $$view missing or empty"; exit 1; }; done
	ls -l $(VIEWS)

# VIEW CHECKS
# Each view is read where the chip integrator reads it and held to the design that
# sign-off judges. Every check reads a copy of that database, since the flow may be
# writing next to it. views-check runs them all, views-check-bad shows each one
# rejecting its bad case.
HANDOFF = build/handoff$(GRADE_SUFFIX)
HANDOFF_DESIGN ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(ECO_RESULTS)/6_final.gds
HANDOFF_COPY = $(HANDOFF)/design/6_final.odb
HANDOFF_PYTHON ?= python3
HANDOFF_SESSION = -no_init -no_splash -threads 3 -exit
HANDOFF_LIBRARIES = $(FLOW_WORK)/libraries/libraries.mk
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_LEFS = $$(sed -n 's/^override export \(SC_LEF\|ADDITIONAL_LEFS\) := //p' $(HANDOFF_LIBRARIES))
# Port groups whose setup or hold slack through the Liberty view and in the block
# itself differ by more than this (ps) fail.
HANDOFF_TOLERANCE ?= 5

.PHONY: views-check views-check-bad handoff-design handoff-pin-order pin-tables pin-tables-check \
	lef-check lef-check-bad liberty-check liberty-check-bad netlist-check netlist-check-bad \
	spef-check spef-check-bad sdc-check sdc-check-bad sdc-resolved-check sdc-resolved-check-bad

views-check:
	@status=0; for check in pin-tables-check lef-check liberty-check netlist-check spef-check sdc-check sdc-resolved-check; do \
		$(MAKE) --no-print-directory $$check || { echo "views-check: $$check FAIL"; status=1; }; \
	done; exit $$status

views-check-bad:
	@status=0; for check in lef-check-bad liberty-check-bad netlist-check-bad spef-check-bad sdc-check-bad sdc-resolved-check-bad; do \
		$(MAKE) --no-print-directory $$check || { echo "views-check-bad: $$check FAIL"; status=1; }; \
	done; exit $$status

handoff-design:
	@test -f $(HANDOFF_DESIGN) || { echo "views-check: no design at $(HANDOFF_DESIGN)"; exit 1; }
	@test -f $(HANDOFF_LIBRARIES) || { echo "views-check: no library lists at $(HANDOFF_LIBRARIES)"; exit 1; }
	@mkdir -p $(HANDOFF)/design $(HANDOFF)/bad
	@cmp -s $(HANDOFF_DESIGN) $(HANDOFF_COPY) || cp $(HANDOFF_DESIGN) $(HANDOFF_COPY)

# PIN ORDER
# The order of flow/floorplan.tcl, with the die and the placed pins of the database.
handoff-pin-order: handoff-design
	@PIN_ODB=$(HANDOFF_COPY) PIN_FLOORPLAN=flow/floorplan.tcl PIN_OUT=$(HANDOFF)/pin_order.tsv \
		openroad $(HANDOFF_SESSION) scripts/pin_order.tcl > $(HANDOFF)/pin_order.log 2>&1 \
		|| { cat $(HANDOFF)/pin_order.log; exit 1; }
	@grep '^pin_order:' $(HANDOFF)/pin_order.log

pin-tables: handoff-pin-order
	$(HANDOFF_PYTHON) scripts/pin_tables.py $(HANDOFF)/pin_order.tsv --out doc

pin-tables-check: handoff-pin-order
	@mkdir -p $(HANDOFF)/doc
	@$(HANDOFF_PYTHON) scripts/pin_tables.py $(HANDOFF)/pin_order.tsv --out $(HANDOFF)/doc
	@status=0; for edge in west east; do \
		diff -u doc/pin_order_$$edge.rst $(HANDOFF)/doc/pin_order_$$edge.rst \
		|| { echo "MISS doc/pin_order_$$edge.rst is not the floorplan's order: make pin-tables"; status=1; }; \
	done; exit $$status

# LEF
# The abstract is read into a top that instantiates the block, with the kit's
# technology and cell LEFs, and compared with the floorplan's pins and the GDS.
define lef_check
	LEF_TECH=$(HANDOFF_TECH_LEF) LEF_CELLS="$(HANDOFF_LEFS)" LEF_VIEW=$(1) LEF_HARNESS=$(HANDOFF)/situla_rob_harness.v \
		LEF_ORDER=$(HANDOFF)/pin_order.tsv LEF_LAYERS=$(HANDOFF)/gds_layers.tsv LEF_OBS_LAYERS="M1 M2 M3 M4 M5 M6 M7" \
		LEF_SUPPLY_LAYER=M9 openroad $(HANDOFF_SESSION) scripts/check_lef_view.tcl > $(2) 2>&1
endef

lef-check: handoff-pin-order
	@$(HANDOFF_PYTHON) scripts/harness_top.py $(VIEWS)/situla_rob.v $(HANDOFF)/situla_rob_harness.v
	@$(HANDOFF_PYTHON) scripts/gds_layers.py $(VIEWS)/situla_rob.gds $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		$(HANDOFF)/gds_layers.tsv > $(HANDOFF)/gds_layers.log || { cat $(HANDOFF)/gds_layers.log; exit 1; }
	@$(call lef_check,$(VIEWS)/situla_rob.lef,$(HANDOFF)/lef_check.log) || { grep -v INFO $(HANDOFF)/lef_check.log; exit 1; }
	@grep -E '^(MISS|lef_view)' $(HANDOFF)/lef_check.log

# Passes only when the check rejects an abstract with two west pins swapped and
# retire_valid[0] on M3 (tests/cases/bad_views.py).
lef-check-bad: lef-check
	@$(HANDOFF_PYTHON) tests/cases/bad_views.py lef $(VIEWS)/situla_rob.lef $(HANDOFF)/bad/situla_rob.lef
	@if $(call lef_check,$(HANDOFF)/bad/situla_rob.lef,$(HANDOFF)/bad/lef_check.log); then \
		cat $(HANDOFF)/bad/lef_check.log; echo "check_lef_view.tcl accepted $(HANDOFF)/bad/situla_rob.lef"; exit 1; fi
	@grep -E '^(MISS|lef_view)' $(HANDOFF)/bad/lef_check.log
	@grep -q '^MISS dispatch_valid: west edge at 102.684 um' $(HANDOFF)/bad/lef_check.log
	@grep -q '^MISS retire_valid\[0\]: on M3, planned on M4' $(HANDOFF)/bad/lef_check.log
	@grep -q '^MISS order west: place 1 holds dispatch_epoch' $(HANDOFF)/bad/lef_check.log

# LIBERTY
# Port slack at SS, TT and FF, one session a corner: in the block itself (its
# database, SPEF and functional SDC), then through the Liberty views in a harness
# whose port delays are the same budgets counted from the block's reference arrival.
# The harness reads the late view for setup and the early view for hold.
#
# The two bounds from a reset port into the other clock's domain ignore clock
# latency. The view's setup arc of that port counts from the clock pin, with the
# block's own latency to the synchronizer taken off, so on the view such a bound
# reads that latency too loose, and no Liberty arc can carry it. Both sessions
# report these bounds apart and set them false before the ports are measured. The
# top holds them as *situla-rob integration notes*, section Hand-off views, says.
HANDOFF_EXCLUDED = fabric_rst_n core_clk core_rst_n fabric_clk

define block_slack
	PORT_LIBS="$$($(CLOCK_LIB_LIST))" PORT_ODB=$(HANDOFF_COPY) PORT_SPEF=$(VIEWS)/situla_rob.spef \
		PORT_SDC=$(CONSTRAINTS)_func.sdc PORT_EXCLUDED="$(or $(2),$(HANDOFF_EXCLUDED))" PORT_CORNER=$$corner PORT_OUT=$(1) \
		openroad $(HANDOFF_SESSION) scripts/block_port_slack.tcl > $(1)/block_$$corner.log 2>&1 \
		|| { cat $(1)/block_$$corner.log; exit 1; }; \
	grep '^block_port_slack:' $(1)/block_$$corner.log
endef

define view_slack
	PORT_LIBS="$$($(CLOCK_LIB_LIST))" PORT_VIEW=$(2) PORT_VIEW_EARLY=$(3) PORT_HARNESS=$(HANDOFF)/situla_rob_harness.v \
		PORT_BUDGETS=$(1)/budgets_$$corner.sdc PORT_EXCLUDED="$(HANDOFF_EXCLUDED)" PORT_CORNER=$$corner PORT_OUT=$(1) \
		sta $(HANDOFF_SESSION) scripts/view_port_slack.tcl > $(1)/view_$$corner.log 2>&1 \
		|| { cat $(1)/view_$$corner.log; exit 1; }; \
	grep '^view_port_slack:' $(1)/view_$$corner.log
endef

liberty-check: handoff-design
	@rm -rf $(HANDOFF)/liberty && mkdir -p $(HANDOFF)/liberty
	@$(HANDOFF_PYTHON) scripts/harness_top.py $(VIEWS)/situla_rob.v $(HANDOFF)/situla_rob_harness.v
	@for corner in $(VIEW_CORNERS); do \
		$(call block_slack,$(HANDOFF)/liberty); \
		$(call view_slack,$(HANDOFF)/liberty,$(VIEWS)/situla_rob_$$corner.lib,$(VIEWS)/situla_rob_$${corner}_early.lib); \
	done
	$(HANDOFF_PYTHON) scripts/compare_port_slack.py --work $(HANDOFF)/liberty --corners "$(VIEW_CORNERS)" \
		--tolerance $(HANDOFF_TOLERANCE) --table $(HANDOFF)/liberty/port_slack.rst

# Passes only when the comparison rejects the slow views used as the fast ones and
# the fast late view used for hold as well, and the block session a bound to leave
# out that the SDC does not have.
liberty-check-bad: handoff-design
	@rm -rf $(HANDOFF)/bad/liberty $(HANDOFF)/bad/liberty_late && mkdir -p $(HANDOFF)/bad/liberty $(HANDOFF)/bad/liberty_late
	@$(HANDOFF_PYTHON) scripts/harness_top.py $(VIEWS)/situla_rob.v $(HANDOFF)/situla_rob_harness.v
	@corner=fast; $(call block_slack,$(HANDOFF)/bad/liberty); \
		$(call view_slack,$(HANDOFF)/bad/liberty,$(VIEWS)/situla_rob_slow.lib,$(VIEWS)/situla_rob_slow_early.lib)
	@if $(HANDOFF_PYTHON) scripts/compare_port_slack.py --work $(HANDOFF)/bad/liberty --corners fast \
		--tolerance $(HANDOFF_TOLERANCE) > $(HANDOFF)/bad/liberty/compare.log 2>&1; then \
		cat $(HANDOFF)/bad/liberty/compare.log; echo "compare_port_slack.py accepted the slow views at FF"; exit 1; fi
	@grep -E '^(MISS|compare_port_slack)' $(HANDOFF)/bad/liberty/compare.log
	@grep -q '^MISS fast dispatch hold' $(HANDOFF)/bad/liberty/compare.log
	@grep -q '^MISS fast retire setup' $(HANDOFF)/bad/liberty/compare.log
	@cp $(HANDOFF)/bad/liberty/block_fast.tsv $(HANDOFF)/bad/liberty/block_excluded_fast.tsv \
		$(HANDOFF)/bad/liberty/budgets_fast.sdc $(HANDOFF)/bad/liberty_late
	@corner=fast; $(call view_slack,$(HANDOFF)/bad/liberty_late,$(VIEWS)/situla_rob_fast.lib,$(VIEWS)/situla_rob_fast.lib)
	@if $(HANDOFF_PYTHON) scripts/compare_port_slack.py --work $(HANDOFF)/bad/liberty_late --corners fast \
		--tolerance $(HANDOFF_TOLERANCE) > $(HANDOFF)/bad/liberty_late/compare.log 2>&1; then \
		cat $(HANDOFF)/bad/liberty_late/compare.log; echo "compare_port_slack.py accepted the late view for hold at FF"; exit 1; fi
	@grep -E '^(MISS|compare_port_slack)' $(HANDOFF)/bad/liberty_late/compare.log
	@grep -q '^MISS fast retire hold' $(HANDOFF)/bad/liberty_late/compare.log
	@rm -rf $(HANDOFF)/bad/liberty_bound && mkdir -p $(HANDOFF)/bad/liberty_bound
	@corner=fast; if ( $(call block_slack,$(HANDOFF)/bad/liberty_bound,fabric_rst_n fabric_clk) ) > /dev/null; then \
		echo "block_port_slack.tcl left out a bound that the SDC does not have"; exit 1; fi
	@grep '^block_port_slack:' $(HANDOFF)/bad/liberty_bound/block_fast.log
	@grep -q '^block_port_slack: no set_max_delay -ignore_clock_latency from fabric_rst_n to fabric_clk' \
		$(HANDOFF)/bad/liberty_bound/block_fast.log

# NETLIST AND GDS
# The netlist view against one written from the database that sign-off reads, and the
# GDS view against sign-off's GDS.
netlist-check: handoff-design
	@NETLIST_ODB=$(HANDOFF_COPY) NETLIST_OUT=$(HANDOFF)/design/6_final.v \
		openroad $(HANDOFF_SESSION) scripts/db_netlist.tcl > $(HANDOFF)/design/db_netlist.log 2>&1 \
		|| { cat $(HANDOFF)/design/db_netlist.log; exit 1; }
	@grep '^db_netlist:' $(HANDOFF)/design/db_netlist.log
	$(HANDOFF_PYTHON) scripts/compare_netlists.py $(VIEWS)/situla_rob.v $(HANDOFF)/design/6_final.v
	@cmp $(VIEWS)/situla_rob.gds $(HANDOFF_GDS) || { echo "MISS situla_rob.gds is not $(HANDOFF_GDS)"; exit 1; }
	@echo "netlist-check: situla_rob.gds is $(HANDOFF_GDS)"

# Passes only when the comparison rejects a netlist with one buffer resized.
netlist-check-bad: netlist-check
	@$(HANDOFF_PYTHON) tests/cases/bad_views.py netlist $(VIEWS)/situla_rob.v $(HANDOFF)/bad/situla_rob.v
	@if $(HANDOFF_PYTHON) scripts/compare_netlists.py $(HANDOFF)/bad/situla_rob.v $(HANDOFF)/design/6_final.v \
		> $(HANDOFF)/bad/netlist.log 2>&1; then \
		cat $(HANDOFF)/bad/netlist.log; echo "compare_netlists.py accepted $(HANDOFF)/bad/situla_rob.v"; exit 1; fi
	@cat $(HANDOFF)/bad/netlist.log
	@grep -q '^MISS instance .*: BUFx3_ASAP7_75t_R in the view, BUFx2_ASAP7_75t_R in the design' $(HANDOFF)/bad/netlist.log

# SPEF
define spef_check
	SPEF_LIBS="$$($(CLOCK_LIB_LIST))" SPEF_NETLIST=$(VIEWS)/situla_rob.v SPEF_VIEW=$(1) \
		sta $(HANDOFF_SESSION) scripts/check_spef_view.tcl > $(2) 2>&1
endef

spef-check: handoff-design
	@corner=slow; $(call spef_check,$(VIEWS)/situla_rob.spef,$(HANDOFF)/spef_check.log) \
		|| { grep -v 'Warning 1212' $(HANDOFF)/spef_check.log; exit 1; }
	@grep -E '^(MISS|spef_view)' $(HANDOFF)/spef_check.log

# Passes only when the check rejects the SPEF with one net's parasitics left out.
spef-check-bad: handoff-design
	@$(HANDOFF_PYTHON) tests/cases/bad_views.py spef $(VIEWS)/situla_rob.spef $(HANDOFF)/bad/situla_rob.spef
	@corner=slow; if $(call spef_check,$(HANDOFF)/bad/situla_rob.spef,$(HANDOFF)/bad/spef_check.log); then \
		grep -v 'Warning 1212' $(HANDOFF)/bad/spef_check.log; echo "check_spef_view.tcl accepted $(HANDOFF)/bad/situla_rob.spef"; exit 1; fi
	@grep -E '^(MISS|spef_view)' $(HANDOFF)/bad/spef_check.log
	@grep -q '^MISS _00000_: driven by' $(HANDOFF)/bad/spef_check.log
	@rm -f $(HANDOFF)/bad/situla_rob.spef

# SDC
define sdc_check
	SDC_LIBS="$$($(CLOCK_LIB_LIST))" SDC_NETLIST=$(VIEWS)/situla_rob.v SDC_SPEF=$(VIEWS)/situla_rob.spef SDC_VIEW=$(1) \
		sta $(HANDOFF_SESSION) scripts/check_sdc_view.tcl > $(2) 2>&1
endef

sdc-check: handoff-design
	@status=0; corner=slow; for mode in func shift; do \
		$(call sdc_check,$(VIEWS)/situla_rob_$$mode.sdc,$(HANDOFF)/sdc_check_$$mode.log) || status=1; \
		grep -E '^(MISS|sdc_view)' $(HANDOFF)/sdc_check_$$mode.log || { grep -v 'Warning 1212' $(HANDOFF)/sdc_check_$$mode.log; status=1; }; \
	done; exit $$status

# Each self-contained SDC view: written again from the committed SDC it must be the
# same file, it must read without sdc.tcl and without a message, and every port's
# setup and hold slack and the design's worst slack must equal the committed SDC's.
define sdc_resolved_check
	status=0; \
	$(call resolve_session,resolve,$(CONSTRAINTS)_$$mode.sdc,$(1)/committed_$${mode}_$$corner.sdc,$(1)/committed_$${mode}_$$corner); \
	cmp -s $(1)/committed_$${mode}_$$corner.sdc $(2) \
		|| { echo "MISS $(2) is not the file that the committed SDC resolves to"; status=1; }; \
	RESOLVE_LIBS="$$($(VIEW_LIB_LIST))" RESOLVE_NETLIST=$(VIEWS)/situla_rob.v RESOLVE_SPEF=$(VIEWS)/situla_rob.spef \
		RESOLVE_CORNER=$$corner RESOLVE_STEP=check RESOLVE_SDC=$(2) RESOLVE_SLACK=$(1)/view_$${mode}_$$corner.tsv \
		sta -no_init -no_splash -threads 3 -exit scripts/resolve_sdc.tcl > $(1)/view_$${mode}_$$corner.log 2>&1 || status=1; \
	grep -E '^(MISS|resolve_sdc)' $(1)/view_$${mode}_$$corner.log || grep -v 'Warning 1212' $(1)/view_$${mode}_$$corner.log; \
	$(HANDOFF_PYTHON) scripts/compare_sdc_slack.py $(1)/committed_$${mode}_$$corner.tsv $(1)/view_$${mode}_$$corner.tsv \
		> $(1)/compare_$${mode}_$$corner.log 2>&1 || status=1; \
	head -20 $(1)/compare_$${mode}_$$corner.log; \
	exit $$status
endef

sdc-resolved-check: handoff-design
	@rm -rf $(HANDOFF)/sdc && mkdir -p $(HANDOFF)/sdc
	@status=0; for mode in func shift; do for corner in $(VIEW_CORNERS); do \
		( $(call sdc_resolved_check,$(HANDOFF)/sdc,$(VIEWS)/situla_rob_$${mode}_$$corner.sdc) ) \
			|| { echo "sdc-resolved-check: MISS situla_rob_$${mode}_$$corner.sdc"; status=1; }; \
	done; done; exit $$status

# Passes only when the check rejects the fast functional view without its
# set_propagated_clock line, and the committed SDC, which sources sdc.tcl, as a view.
sdc-resolved-check-bad: handoff-design
	@rm -rf $(HANDOFF)/bad/sdc && mkdir -p $(HANDOFF)/bad/sdc
	@$(HANDOFF_PYTHON) tests/cases/bad_views.py sdc $(VIEWS)/situla_rob_func_fast.sdc $(HANDOFF)/bad/sdc/situla_rob_func_fast.sdc
	@mode=func; corner=fast; if ( $(call sdc_resolved_check,$(HANDOFF)/bad/sdc,$(HANDOFF)/bad/sdc/situla_rob_func_fast.sdc) ); then \
		echo "sdc-resolved-check accepted $(HANDOFF)/bad/sdc/situla_rob_func_fast.sdc"; exit 1; fi
	@grep -q '^MISS (design) hold: ' $(HANDOFF)/bad/sdc/compare_func_fast.log
	@grep -q '^MISS dispatch_valid setup: ' $(HANDOFF)/bad/sdc/compare_func_fast.log
	@mkdir -p $(HANDOFF)/bad/sdc/sourced
	@mode=func; corner=fast; if ( $(call sdc_resolved_check,$(HANDOFF)/bad/sdc/sourced,$(CONSTRAINTS)_func.sdc) ); then \
		echo "sdc-resolved-check accepted $(CONSTRAINTS)_func.sdc"; exit 1; fi
	@grep -q '^MISS .*$(notdir $(CONSTRAINTS))_func.sdc still needs sdc.tcl: source /opt/signoff/sdc.tcl' $(HANDOFF)/bad/sdc/sourced/view_func_fast.log

# Passes only when the check rejects tests/cases/sdc_unmatched.sdc.
sdc-check-bad: handoff-design
	@corner=slow; if $(call sdc_check,tests/cases/sdc_unmatched.sdc,$(HANDOFF)/bad/sdc_check.log); then \
		cat $(HANDOFF)/bad/sdc_check.log; echo "check_sdc_view.tcl accepted tests/cases/sdc_unmatched.sdc"; exit 1; fi
	@grep -E '^(MISS|sdc_view)' $(HANDOFF)/bad/sdc_check.log
	@grep -q "^MISS Warning .* port 'dispatch_vaild' not found" $(HANDOFF)/bad/sdc_check.log
	@grep -q "^MISS Warning .* port 'retire_tag\*' not found" $(HANDOFF)/bad/sdc_check.log
