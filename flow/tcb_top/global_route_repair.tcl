# Setup repair on the global routes of the top, in a session of its own after
# global_route.tcl, with incremental routes of the changed nets. Hold follows in
# global_route_hold.tcl: in this session its first incremental route stopped with
# GRT-0183 (heap underflow).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_balanced.odb 4_cts.sdc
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
puts "Before repair, with the clock balanced on the global routes"
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup on the routed wires
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt
estimate_parasitics -global_routing
puts "After setup repair at global route"
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_setup.odb

