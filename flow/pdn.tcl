# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and the M5 and M6 straps are the platform's. M8 and M9 straps sit above
# them at the M5 pitch, and M5 reaches M8 through via stacks whose M6 and M7 pads
# are the only power on M7, which stays a signal layer. At a 10.8 um pitch the
# drop was 4 to 5% in the middle band, since the block is fed only at the ends of
# its M9 straps. At offsets 1.2, 1.5 and 2.4 um pdngen left out the stacks of one
# supply, and at 2.1 it builds both.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's via rules put V6 cuts 34 nm apart and V8 cuts closer than its
# spacing, which the layout deck rejects; the cut pitches keep them legal. Four
# rows keep the stack's M6 pad under the deck's 640 nm limit on M6 width
# (M6.W.2), which pads as tall as the M8 strap broke 135 times.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# M5 straps cross the macros' M4 supply bars and meet the core's M6 straps, and
# keep over 1.2 um from the side edges, where the signal pins lie. The grid has
# no halo, so core straps may run beside a macro: a 6 um channel is wider than
# the 5.4 um strap pitch and always holds a strap of each supply for its rows.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.4 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
# Without stacks of their own the macros drew their current sideways through the
# M6 straps, and the drop reached 10.6% at a macro.
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 4
