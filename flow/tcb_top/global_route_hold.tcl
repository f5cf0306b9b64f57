# Hold repair on the global routes of the top, after global_route_repair.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_setup.odb 4_cts.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
puts "After repair at global route"
report_worst_slack -max
report_worst_slack -min
report_tns
check_placement -verbose

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
