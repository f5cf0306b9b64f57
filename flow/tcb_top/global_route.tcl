# Global route of the top, in place of the flow's step
# The flow's step follows the route with incremental routes for repair, which stop on
# the overflow at the tile edges even with the router's allowance. Repair is skipped
# at the top (SKIP_INCREMENTAL_REPAIR), so the step here is the route alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(TCB_ROOT)/flow/tcb_top/pre_global_route.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
