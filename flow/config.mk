export PLATFORM = asap7
export DESIGN_NAME = situla_rob
export DESIGN_NICKNAME = situla_rob

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow

# SOURCES
export VERILOG_FILES ?= $(sort $(filter-out $(PROJECT_DIR)/rtl/sim/%,$(shell find $(PROJECT_DIR)/rtl -name '*.sv')))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/situla_rob_func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES
# RVT comes first, so flops, clock gates and clock buffers are RVT.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The lists above are replaced by run-time copies without SLVT cells. They are
# read only once written, so the query that writes them sees the platform's own.
LIBRARY_LISTS = $(WORK_HOME)/libraries/libraries.mk
ifeq ($(LIBRARY_QUERY),)
include $(LIBRARY_LISTS)
endif

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_clock_gate.tcl
export CLOCK_GATE_MAP = $(FLOW_SCRIPTS)/rob_clock_gate_map.v

# FLOORPLAN
# The outline is derived from the netlist before the rows are made. Macros and
# pins are placed in the hook that the flow keeps for pad rings, which runs right
# after the rows and keeps the flow's own pin placer from moving the pins.
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export OUTLINE_UTILIZATION = 0.52
export OUTLINE_ASPECT_RATIO = 1.6
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export SCAN_CHAINS_CORE = 16
export SCAN_CHAINS_FABRIC = 1
