# Timing repair against the built tree

# Port budgets count from the mean clock arrival at the registers, which exists
# only now, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TCB_SDC)
unset_case_analysis [get_ports scan_en]

# The functional SDC takes the scan ports out of timing. The flow times them, so
# that the shift paths from and to the ports get their hold repair.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]

# scan_en changes only in scan shift, whose clock is 5 ns, so in the flow its
# paths get the shift period (five functional cycles) for setup and keep their
# hold check. Sign-off times them in the shift mode.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
