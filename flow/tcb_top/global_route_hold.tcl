# Hold repair on the global routes of the top, after global_route_repair.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_setup.odb 4_cts.sdc
source $::env(TCB_ROOT)/flow/tcb_top/route_session.tcl

# Hold margin on the global routes. On the third routed top the fast corner's
# hold at sign-off, on extracted routes, read up to 47 ps below the global-route
# estimate after a repair to 5 ps (runs/14): 584 tile context inputs at -10 ps on
# average (worst -23 ps) and 142 bank SRAM inputs (worst -26 ps). Their setup has
# room, so the repair here keeps 25 ps.
set ::env(HOLD_SLACK_MARGIN) 25
repair_on_routes hold
check_placement -verbose

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
