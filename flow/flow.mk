# SPEED GRADE
# GRADE=950 builds the 950 MHz grade (flow/grade_950.mk) from its own constraints,
# in work folders of its own. Without it the 850 MHz grade is built.
GRADE ?=
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
GRADE_NAME = situla_rob$(GRADE_SUFFIX)
GRADE_FILES =
GRADE_SETTINGS =
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif
CONSTRAINTS = constraints/$(GRADE_NAME)
SIGNOFF_CONFIG = signoff/$(GRADE_NAME).toml

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow$(GRADE_SUFFIX)
FLOW_CORES ?= 8
FLOW_RTL ?=
FLOW_PYTHON ?= python3

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/situla_rob/base
FLOW_KEYS = $(FLOW_WORK)/keys

# The platform sets DONT_USE_CELLS with '=', so only the command line can extend it.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	$(if $(FLOW_RTL),VERILOG_FILES='$(abspath $(FLOW_RTL))') \
	$(GRADE_SETTINGS)

# Stages after placement read their own settings, which include the ones above.
ORFS_LAYOUT = $(subst flow/config.mk,flow/layout.mk,$(ORFS))
ORFS_ROUTE = $(subst flow/config.mk,flow/route.mk,$(ORFS))

RTL_FILES = $(if $(FLOW_RTL),$(FLOW_RTL),$(sort $(filter-out rtl/sim/%,$(shell find rtl -name '*.sv' 2>/dev/null))))

# STAGE KEYS
# A key holds the hash of a stage's inputs (files, and settings given as the second
# argument) and is rewritten only when that hash changes, so make's date test on it
# reruns a stage exactly when content changed. Only contents count, not paths, so
# a copy of the work folder keeps its keys.
define write_key
	@mkdir -p $(@D)
	@set -o pipefail; sha256sum $(1) $(GRADE_FILES) | cut -c1-64 | sha256sum > $@.new
	@echo '$(FLOW_DONT_USE) $(FLOW_RTL) $(FLOW_CORES)$(if $(2), $(2))' | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@F) changed"; fi
endef

.PHONY: flow-force
flow-force:

$(FLOW_KEYS)/libraries.key: flow-force
	$(call write_key,flow/config.mk flow/remove_slvt.py)

$(FLOW_KEYS)/synth.key: flow-force $(FLOW_WORK)/libraries/libraries.mk
	$(call write_key,$(RTL_FILES) flow/config.mk $(FLOW_WORK)/libraries/libraries.mk $(CONSTRAINTS)_func.sdc \
		flow/synth_clock_gate.tcl flow/rob_clock_gate_map.v scripts/check_no_slvt.py)

$(FLOW_KEYS)/floorplan.key: flow-force $(FLOW_KEYS)/synth.key
	$(call write_key,$(FLOW_KEYS)/synth.key flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl)

$(FLOW_KEYS)/place.key: flow-force $(FLOW_KEYS)/floorplan.key
	$(call write_key,$(FLOW_KEYS)/floorplan.key flow/post_global_place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl \
		flow/connect_supplies.tcl)

$(FLOW_KEYS)/cts.key: flow-force $(FLOW_KEYS)/place.key
	$(call write_key,$(FLOW_KEYS)/place.key flow/layout.mk flow/cts_setup.tcl flow/cts_repair.tcl flow/timing_setup.tcl \
		$(CONSTRAINTS)_flow.sdc $(CONSTRAINTS)_func.sdc)

$(FLOW_KEYS)/grt.key: flow-force $(FLOW_KEYS)/cts.key
	$(call write_key,$(FLOW_KEYS)/cts.key flow/route.mk flow/grt_layers.tcl flow/grt_repair.tcl)

$(FLOW_KEYS)/route.key: flow-force $(FLOW_KEYS)/grt.key
	$(call write_key,$(FLOW_KEYS)/grt.key)

$(FLOW_KEYS)/final.key: flow-force $(FLOW_KEYS)/route.key
	$(call write_key,$(FLOW_KEYS)/route.key flow/final_layers.tcl flow/final_timing.tcl)

# LIBRARIES
$(FLOW_WORK)/libraries/libraries.mk: $(FLOW_KEYS)/libraries.key
	$(ORFS) LIBRARY_QUERY=1 print-LIB_FILES print-SLOW_LIB_FILES print-FAST_LIB_FILES \
		print-ADDITIONAL_LIBS print-SC_LEF print-ADDITIONAL_LEFS print-GDS_FILES \
		| $(FLOW_PYTHON) flow/remove_slvt.py $(FLOW_WORK)/libraries
	touch $@

# SYNTHESIS
.PHONY: synth
synth: $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_KEYS)/synth.key
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(FLOW_PYTHON) scripts/check_no_slvt.py $(FLOW_RESULTS)/1_2_yosys.v || { rm -f $@; exit 1; }

# FLOORPLAN
.PHONY: floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_KEYS)/floorplan.key $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

# PLACEMENT
.PHONY: place
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_KEYS)/place.key $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

# CLOCK TREE
.PHONY: cts
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_KEYS)/cts.key $(FLOW_RESULTS)/3_place.odb
	$(ORFS_LAYOUT) do-cts

# ROUTING
.PHONY: grt route
grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_KEYS)/grt.key $(FLOW_RESULTS)/4_cts.odb
	$(ORFS_ROUTE) do-grt

route: $(FLOW_RESULTS)/5_route.odb

# The router writes its markers after every iteration, so a slow run can be read
# while it runs.
ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

$(FLOW_RESULTS)/5_route.odb: $(FLOW_KEYS)/route.key $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS_ROUTE) DETAILED_ROUTE_ARGS='$(ROUTE_ARGS)' do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINISH
.PHONY: final
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_KEYS)/final.key $(FLOW_RESULTS)/5_route.odb
	$(ORFS_ROUTE) do-finish do-gds

# ECO
# Two scripted stages on the routed database, both in variant eco. The first
# (eco_clock.tcl) puts a repeater on each macro clock branch that is short of its
# lead at FF, routes the changed nets and extracts, and passes the database on
# unchanged when every branch has its lead. The second repairs setup and hold on
# that extraction in one session a corner (eco_timing.tcl, FF, TT, then SS),
# routes the changed nets and fills (eco_route.tcl). The flow's final report and
# GDS then run on the result.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/situla_rob/eco
ECO_MACRO_LEAD ?= 60
ECO_SETUP_MARGIN ?= 13
ECO_HOLD_MARGIN ?= 13
ECO_LIBS = $$(sed -n 's/^override export SLOW_LIB_FILES := //p' $(FLOW_WORK)/libraries/libraries.mk)
ECO_ENV = ECO_SLOW_LIBS="$(ECO_LIBS)" ECO_TYP_LIBS="$$(echo $(ECO_LIBS) | sed 's/_SS_/_TT_/g')" \
	ECO_FAST_LIBS="$$(sed -n 's/^override export FAST_LIB_FILES := //p' $(FLOW_WORK)/libraries/libraries.mk)" \
	ECO_SDC=$(CONSTRAINTS)_flow.sdc ECO_REPORTS=$(FLOW_WORK)/reports/asap7/situla_rob/eco \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_SCRIPTS=$(abspath flow) \
	RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' FILL_CELLS="$$($(ORFS_ROUTE) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')"
ECO_LOGS = $(FLOW_WORK)/logs/asap7/situla_rob/eco

$(FLOW_KEYS)/eco_clock.key: flow-force $(FLOW_KEYS)/final.key
	$(call write_key,$(FLOW_KEYS)/final.key flow/eco_clock.tcl flow/eco_common.tcl flow/timing_setup.tcl \
		$(CONSTRAINTS)_flow.sdc,$(ECO_MACRO_LEAD))

$(FLOW_KEYS)/eco.key: flow-force $(FLOW_KEYS)/eco_clock.key
	$(call write_key,$(FLOW_KEYS)/eco_clock.key flow/eco_timing.tcl flow/eco_route.tcl,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN))

.PHONY: eco eco-clock
eco-clock: $(ECO_RESULTS)/6_0_clock.odb
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_0_clock.odb: $(FLOW_KEYS)/eco_clock.key $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(FLOW_WORK)/reports/asap7/situla_rob/eco
	rm -f $@
	$(ECO_ENV) ECO_ODB=$(FLOW_RESULTS)/6_final.odb ECO_SPEF=$(FLOW_RESULTS)/6_final.spef \
	ECO_MACRO_LEAD=$(ECO_MACRO_LEAD) ECO_OUT=$@ ECO_OUT_SPEF=$(ECO_RESULTS)/6_0_clock.spef \
		openroad -no_init -no_splash -threads $(FLOW_CORES) -exit flow/eco_clock.tcl \
		2>&1 | tee $(ECO_LOGS)/6_0_eco_clock.log
	@test -f $@

ECO_CORNER_LIBS = $$(case $$corner in slow) echo $(ECO_LIBS);; typ) echo $(ECO_LIBS) | sed 's/_SS_/_TT_/g';; \
	fast) sed -n 's/^override export FAST_LIB_FILES := //p' $(FLOW_WORK)/libraries/libraries.mk;; esac)

$(ECO_RESULTS)/6_final.gds: $(FLOW_KEYS)/eco.key $(ECO_RESULTS)/6_0_clock.odb
	rm -f $(ECO_RESULTS)/6_0_*.odb.part $(ECO_RESULTS)/6_1_fill.odb
	@set -o pipefail; input=$(ECO_RESULTS)/6_0_clock.odb; for corner in fast typ slow; do \
		$(ECO_ENV) ECO_CORNER=$$corner ECO_LIBS="$(ECO_CORNER_LIBS)" ECO_ODB=$$input \
		ECO_SPEF=$(ECO_RESULTS)/6_0_clock.spef ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_SNAPSHOT=$$(if [ $$corner = fast ]; then echo $(ECO_RESULTS)/6_0_cells.txt; fi) \
		ECO_OUT=$(ECO_RESULTS)/6_0_$$corner.odb.part \
		openroad -no_init -no_splash -threads $(FLOW_CORES) -exit flow/eco_timing.tcl \
		2>&1 | tee $(ECO_LOGS)/6_0_eco_$$corner.log || exit 1; \
		test -f $(ECO_RESULTS)/6_0_$$corner.odb.part || exit 1; \
		input=$(ECO_RESULTS)/6_0_$$corner.odb.part; \
	done
	@rm -f $(ECO_RESULTS)/6_0_blocked.txt; for try in 1 2 3; do \
		$(ECO_ENV) ECO_ODB=$(ECO_RESULTS)/6_0_slow.odb.part ECO_SNAPSHOT=$(ECO_RESULTS)/6_0_cells.txt \
		ECO_BLOCKED=$(ECO_RESULTS)/6_0_blocked.txt ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
		openroad -no_init -no_splash -threads $(FLOW_CORES) -exit flow/eco_route.tcl \
		> $(ECO_LOGS)/6_0_eco_route_$$try.log 2>&1; \
		tail -5 $(ECO_LOGS)/6_0_eco_route_$$try.log; \
		if [ -f $(ECO_RESULTS)/6_1_fill.odb ]; then break; fi; \
		grep -o 'DRT-1231\] Pin [^ ]* does not' $(ECO_LOGS)/6_0_eco_route_$$try.log \
			| sed 's/^DRT-1231\] Pin //; s/ does not$$//; s|/[^/]*$$||' >> $(ECO_RESULTS)/6_0_blocked.txt; \
		grep -q 'DRT-1231' $(ECO_LOGS)/6_0_eco_route_$$try.log || exit 1; \
		echo "eco: try $$try stopped on a pin without access, routing again"; \
	done
	@test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS_ROUTE) FLOW_VARIANT=eco do-6_report do-gds

# CHECKS
.PHONY: check-place check-floorplan check-floorplan-bad check-no-slvt-bad early
check-place: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_PYTHON) scripts/check_flow_place.py --work $(FLOW_WORK)

check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_PYTHON) scripts/check_floorplan.py --config flow/config.mk --odb $(FLOW_RESULTS)/3_place.odb

# Each of these passes only when its check reads the bad case and rejects it.
check-floorplan-bad:
	@mkdir -p $(FLOW_WORK)
	@if $(FLOW_PYTHON) scripts/check_floorplan.py --config flow/config.mk --def tests/cases/floorplan_bad.def \
		> $(FLOW_WORK)/check_floorplan_bad.log 2>&1; then \
		cat $(FLOW_WORK)/check_floorplan_bad.log; echo "check_floorplan.py accepted tests/cases/floorplan_bad.def"; exit 1; fi
	@cat $(FLOW_WORK)/check_floorplan_bad.log
	@grep -q '^MISS' $(FLOW_WORK)/check_floorplan_bad.log

check-no-slvt-bad:
	@mkdir -p $(FLOW_WORK)
	@if $(FLOW_PYTHON) scripts/check_no_slvt.py tests/cases/netlist_slvt.v > $(FLOW_WORK)/check_no_slvt_bad.log 2>&1; then \
		cat $(FLOW_WORK)/check_no_slvt_bad.log; echo "check_no_slvt.py accepted tests/cases/netlist_slvt.v"; exit 1; fi
	@cat $(FLOW_WORK)/check_no_slvt_bad.log
	@grep -q 'SLVT instances' $(FLOW_WORK)/check_no_slvt_bad.log

early: $(FLOW_RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# CLOCK REPORT
# Skew, insertion delay and slew at every pin of the clock trees, for each mode at
# SS, TT and FF, from the database of CLOCK_STAGE (with its SPEF where the flow
# wrote one). At FF it also fails where a macro clock pin is less than
# CLOCK_MACRO_LEAD ahead of the register mean (finding R12).
CLOCK_STAGE ?= 6_final
CLOCK_RESULTS ?= $(FLOW_RESULTS)
CLOCK_MACRO_LEAD ?= 50
# The typical corner's Liberty files are the slow ones' TT twins.
CLOCK_LIB_LIST = sed -n "s/^override export $$(echo $${corner/typ/slow} | tr a-z A-Z)_LIB_FILES := //p" \
	$(FLOW_WORK)/libraries/libraries.mk | if [ $$corner = typ ]; then sed 's/_SS_/_TT_/g'; else cat; fi

define clock_session
	CLOCK_LIBS="$$($(CLOCK_LIB_LIST))" CLOCK_ODB=$(5)/$(2).odb CLOCK_SDC="$(3)" \
		CLOCK_SPEF=$(wildcard $(5)/$(2).spef) CLOCK_MODE=$(1) CLOCK_CORNER=$$corner \
		CLOCK_MACRO_LEAD="$$(if [ $$corner = fast ]; then echo $(CLOCK_MACRO_LEAD); fi)" \
		CLOCK_OUT=$(FLOW_WORK)/reports/clock/$(4) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/clock_report.tcl \
		> $(FLOW_WORK)/reports/clock/$(4).log 2>&1
endef

.PHONY: clock-report clock-report-bad
clock-report: $(CLOCK_RESULTS)/$(CLOCK_STAGE).odb
	@mkdir -p $(FLOW_WORK)/reports/clock
	@status=0; for corner in slow typ fast; do \
		$(call clock_session,func,$(CLOCK_STAGE),$(CONSTRAINTS)_func.sdc,$(CLOCK_STAGE)_func_$$corner.txt,$(CLOCK_RESULTS)) || status=1; \
		$(call clock_session,shift,$(CLOCK_STAGE),$(CONSTRAINTS)_shift.sdc,$(CLOCK_STAGE)_shift_$$corner.txt,$(CLOCK_RESULTS)) || status=1; \
	done; cat $(FLOW_WORK)/reports/clock/$(CLOCK_STAGE)_*.txt; exit $$status

# Passes only when the report rejects both bad cases: a clock slew limit that the
# tree breaks, and the tree stage's database with one macro branch moved onto a
# register leaf net (tests/cases/clock_late_macro.tcl).
clock-report-bad: $(FLOW_RESULTS)/4_cts.odb
	@mkdir -p $(FLOW_WORK)/reports/clock $(FLOW_WORK)/checks
	@corner=slow; if $(call clock_session,func,4_cts,tests/cases/clock_slew_limit.sdc,bad_limit.txt,$(FLOW_RESULTS)); then \
		cat $(FLOW_WORK)/reports/clock/bad_limit.txt; echo "clock_report.tcl accepted tests/cases/clock_slew_limit.sdc"; exit 1; fi
	@cat $(FLOW_WORK)/reports/clock/bad_limit.txt
	@grep -q '^  FAIL slew' $(FLOW_WORK)/reports/clock/bad_limit.txt
	BAD_IN=$(FLOW_RESULTS)/4_cts.odb BAD_OUT=$(FLOW_WORK)/checks/4_cts_late_macro.odb \
		openroad -no_init -no_splash -exit tests/cases/clock_late_macro.tcl > $(FLOW_WORK)/checks/clock_late_macro.log 2>&1
	@corner=fast; if $(call clock_session,func,4_cts_late_macro,$(CONSTRAINTS)_func.sdc,bad_lead.txt,$(FLOW_WORK)/checks); then \
		cat $(FLOW_WORK)/reports/clock/bad_lead.txt; echo "clock_report.tcl accepted the late macro branch"; exit 1; fi
	@cat $(FLOW_WORK)/reports/clock/bad_lead.txt
	@grep -q '^  FAIL lead' $(FLOW_WORK)/reports/clock/bad_lead.txt

# STAGE TIMING
# Setup, hold, area and cells of a stage's database at each corner, one session a
# corner. STAGE_PARASITICS is placement, global, or the SPEF that the flow wrote.
STAGE ?= 4_cts
STAGE_PARASITICS ?= placement

.PHONY: stage-timing
stage-timing: $(FLOW_RESULTS)/$(STAGE).odb
	@mkdir -p $(FLOW_WORK)/reports/stages
	@for corner in slow fast; do \
		STAGE_LIBS="$$($(CLOCK_LIB_LIST))" STAGE_ODB=$(FLOW_RESULTS)/$(STAGE).odb STAGE_SDC=$(FLOW_RESULTS)/$(STAGE).sdc \
		STAGE_PARASITICS=$(STAGE_PARASITICS) STAGE_CORNER=$$corner STAGE_FLOW_SDC=$(CONSTRAINTS)_flow.sdc \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/stage_timing.tcl \
		> $(FLOW_WORK)/reports/stages/$(STAGE)_$$corner.txt 2>&1 || exit 1; \
		grep -E '^(stage|worst slack|tns|Design area|cells)' $(FLOW_WORK)/reports/stages/$(STAGE)_$$corner.txt; \
	done

# ENDPOINT CLASSES
# The worst CLASS_COUNT setup endpoints of a stage at SS by class, and after the
# tree the clock arrivals of the completion registers, the status rows and their
# gates at SS and FF (scripts/endpoint_classes.tcl).
CLASS_COUNT ?= 200

# Both read a finished stage and never start the flow, since a stage key also
# holds the thread count.
.PHONY: endpoint-classes
endpoint-classes:
	@test -f $(FLOW_RESULTS)/$(STAGE).odb || { echo "no database at $(FLOW_RESULTS)/$(STAGE).odb"; exit 1; }
	@mkdir -p $(FLOW_WORK)/reports/classes
	@for corner in slow fast; do \
		CLASS_LIBS="$$($(CLOCK_LIB_LIST))" CLASS_ODB=$(FLOW_RESULTS)/$(STAGE).odb CLASS_SDC=$(CONSTRAINTS)_func.sdc \
		CLASS_PARASITICS=$(STAGE_PARASITICS) CLASS_CORNER=$$corner CLASS_COUNT=$(CLASS_COUNT) \
		CLASS_OUT=$(FLOW_WORK)/reports/classes/$(STAGE)_$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/endpoint_classes.tcl \
		> $(FLOW_WORK)/reports/classes/$(STAGE)_$$corner.txt 2>&1 || { tail -20 $(FLOW_WORK)/reports/classes/$(STAGE)_$$corner.txt; exit 1; }; \
		sed -n '/^endpoint_classes:/p; /^class  /,/^$$/p; /^clock pins/,/^$$/p' $(FLOW_WORK)/reports/classes/$(STAGE)_$$corner.txt; \
	done

# The classes on the global-route stage's own routes. The stage runs again in a
# scratch folder from the tree stage's database, with the report after its repair
# (scripts/grt_classes.tcl), and the work folder's own results stay as they are.
CLASS_WORK = $(FLOW_WORK)/classes_grt

.PHONY: grt-classes
grt-classes:
	@test -f $(FLOW_RESULTS)/4_cts.odb || { echo "no database at $(FLOW_RESULTS)/4_cts.odb"; exit 1; }
	rm -rf $(CLASS_WORK) && mkdir -p $(CLASS_WORK)/results/asap7/situla_rob/base $(FLOW_WORK)/reports/classes
	cp -r $(FLOW_WORK)/libraries $(CLASS_WORK)/
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(CLASS_WORK)/results/asap7/situla_rob/base/
	CLASS_CORNER=slow CLASS_COUNT=$(CLASS_COUNT) CLASS_OUT=$(FLOW_WORK)/reports/classes/5_1_grt_stage \
		$(subst WORK_HOME=$(abspath $(FLOW_WORK)),WORK_HOME=$(abspath $(CLASS_WORK)),$(ORFS_ROUTE)) \
		POST_GLOBAL_ROUTE_TCL=$(abspath scripts/grt_classes.tcl) do-grt
	cp $(CLASS_WORK)/logs/asap7/situla_rob/base/5_1_grt.log $(FLOW_WORK)/reports/classes/5_1_grt_stage.txt
	@sed -n '/^endpoint_classes:/p; /^class  /,/^$$/p; /^clock pins/,/^$$/p' $(FLOW_WORK)/reports/classes/5_1_grt_stage.txt

# LEAKAGE
# Leakage of the final database at TT, in total and by threshold voltage.
.PHONY: leakage-report
leakage-report:
	@test -f $(ECO_RESULTS)/6_final.odb || { echo "no database at $(ECO_RESULTS)/6_final.odb"; exit 1; }
	@mkdir -p $(FLOW_WORK)/reports
	@corner=typ; LEAKAGE_LIBS="$$($(CLOCK_LIB_LIST))" LEAKAGE_ODB=$(ECO_RESULTS)/6_final.odb \
		LEAKAGE_SDC=$(CONSTRAINTS)_func.sdc openroad -no_init -no_splash -exit scripts/leakage.tcl \
		> $(FLOW_WORK)/reports/leakage_typ.txt 2>&1 || { tail -5 $(FLOW_WORK)/reports/leakage_typ.txt; exit 1; }
	@sed -n '/^Group/,/^Total/p; /^flavour/,$$p' $(FLOW_WORK)/reports/leakage_typ.txt

# REPORTS
.PHONY: place-report
place-report: $(FLOW_RESULTS)/3_place.odb
	SLOW_LIB_FILES="$$(sed -n 's/^override export SLOW_LIB_FILES := //p' $(FLOW_WORK)/libraries/libraries.mk)" \
		PLACED_ODB=$(FLOW_RESULTS)/3_place.odb PLACED_SDC=$(CONSTRAINTS)_func.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		openroad -no_init -no_splash -threads $(FLOW_CORES) -exit scripts/report_place_timing.tcl \
		> $(FLOW_WORK)/reports/place_timing.txt
	LAYOUT_ODB=$(FLOW_RESULTS)/3_place.odb LAYOUT_BOXES=$(FLOW_WORK)/reports/place_boxes.txt \
		openroad -no_init -no_splash -exit flow/layout_boxes.tcl > /dev/null
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_WORK)/reports/place_boxes.txt $(FLOW_WORK)/reports/place.png

.PHONY: routed-picture
routed-picture: $(ECO_RESULTS)/6_final.gds
	LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb LAYOUT_BOXES=$(FLOW_WORK)/reports/routed_boxes.txt \
		openroad -no_init -no_splash -exit flow/layout_boxes.tcl > /dev/null
	$(PYTHON_EXE) flow/layout_picture.py --width 800 $(FLOW_WORK)/reports/routed_boxes.txt $(FLOW_WORK)/reports/routed.png
