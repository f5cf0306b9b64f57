# Setup repair on the global routes of the top, in a session of its own after
# global_route.tcl, with incremental routes of the changed nets. Hold follows in
# global_route_hold.tcl: in this session its first incremental route stopped with
# GRT-0183 (heap underflow).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_balanced.odb 4_cts.sdc
source $::env(TCB_ROOT)/flow/tcb_top/route_session.tcl

estimate_parasitics -global_routing
puts "Before repair, with the clock balanced on the global routes"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_on_routes setup
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_setup.odb

