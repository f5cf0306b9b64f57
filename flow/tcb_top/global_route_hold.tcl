# Hold repair on the global routes of the top, after global_route_repair.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_setup.odb 4_cts.sdc
source $::env(TCB_ROOT)/flow/tcb_top/route_session.tcl

repair_on_routes hold
check_placement -verbose

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
