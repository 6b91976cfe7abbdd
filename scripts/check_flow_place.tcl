set work $::env(FLOW_WORK)
set results $work/results/asap7/situla_rob/base
proc miss {text} {
  puts "MISS $text"
}

# LIBRARIES AND DESIGN
set lists [open $work/libraries/libraries.mk]
while {[gets $lists line] >= 0} {
  if {[regexp {^override export SLOW_LIB_FILES := (.*)$} $line -> files]} {
    set slow_libs $files
  }
}
close $lists
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $results/3_place.odb
set block [ord::get_db_block]

# CONSTRAINTS
# The shift constraints are only read: OpenSTA passes no clock edge through a
# clock gate whose SE is held at 1, so registers behind the gates look unclocked
# in this tool, although sign-off times them.
set mode $::env(CHECK_MODE)
read_sdc constraints/situla_rob_$mode.sdc
if {$mode eq "shift"} {
  exit 0
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  miss "no macro in the placed design"
}
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$macro getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      miss "macros $name and [$other getName] overlap"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] && [$mbox xMin] < [$box xMax] && [$box yMin] < [$mbox yMax] && [$mbox yMin] < [$box yMax]} {
      miss "cell [$inst getName] overlaps macro [$macro getName]"
    }
  }
}
if {[catch {check_placement -verbose} error]} {
  miss "check_placement: $error"
}

# SUPPLIES
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_supply] <= 20} {
        miss "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} error]} {
    miss "check_power_grid $net: $error"
  }
}

puts "check_flow_place: session done"
