source [file join [file dirname [info script]] situla_rob_950_func.sdc]

# MODE
# Scan enable is left free in the flow, so that hold is repaired on the shift paths
# too, and the sign-off modes hold it by case analysis. Test mode stays at 0 here,
# because its reset bypass only runs at the shift period.
unset_case_analysis [get_ports scan_enable]
