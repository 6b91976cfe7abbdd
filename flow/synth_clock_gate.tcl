# Every rob_clock_gate becomes the kit's ICG cell before flattening, so no latch
# of the behavioural model reaches the netlist. The front end names each copy of
# the module after its instance, so the cells are retyped to the plain name first.
chtype -set rob_clock_gate t:rob_clock_gate*
techmap -map $::env(CLOCK_GATE_MAP)
hierarchy -top $::env(DESIGN_NAME)
