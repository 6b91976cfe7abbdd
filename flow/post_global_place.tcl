# SPARE CELLS, THEN SCAN CHAINS
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
