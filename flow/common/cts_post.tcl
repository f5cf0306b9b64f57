# Timing repair against the built tree

# Port budgets count from the mean clock arrival at the registers, which exists
# only now, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TCB_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
