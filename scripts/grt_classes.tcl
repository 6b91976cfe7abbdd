# The global-route stage's own repair, then the class report on its routes
source [file join [file dirname [info script]] .. flow grt_repair.tcl]
source [file join [file dirname [info script]] endpoint_classes.tcl]
