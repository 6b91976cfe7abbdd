# 950 MHz GRADE
# The RTL, flow scripts, die and pins of the 850 MHz grade, closed with core_clk
# at 1,052 ps. The die is release 1.0's, taken as a fixed input
# (flow/outline_fixed.tcl), since a netlist synthesized for the shorter period
# would otherwise move it and the pins.
GRADE_DIE = 169.560 107.730
GRADE_FILES = flow/grade_950.mk flow/outline_fixed.tcl

GRADE_SETTINGS = SDC_FILE=$(abspath constraints/situla_rob_950_func.sdc) \
	FLOW_SDC_FILE=$(abspath constraints/situla_rob_950_flow.sdc) \
	ABC_CLOCK_PERIOD_IN_PS=1052 \
	PRE_FLOORPLAN_TCL=$(abspath flow/outline_fixed.tcl) OUTLINE_DIE='$(GRADE_DIE)'
