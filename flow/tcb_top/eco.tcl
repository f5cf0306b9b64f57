# Repair on the routed top, timed on its extracted wires
# Global route has no slew or capacitance repair (too slow at this size, runs/13),
# and its setup and hold repair works on estimates. This round reads the detailed
# routes, repairs slew, capacitance, setup and hold, and routes the touched nets again.
# It is not yet a stage of the make flow: its first trial had not finished its detailed
# route of 7,541 nets after 40 minutes (runs/14). It reads 5_3_fillcell.odb and
# writes 5_route.odb, as an ORFS run script in the top's results folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(TCB_ROOT)/flow/tcb_top/route_session.tcl
set block [ord::get_db_block]

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
  puts "Extracted ($name)"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "Slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

eco_extract 5_eco_routed

# Cells as routed
set routed {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set routed [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed $name]} {
    continue
  }
  if {[lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of the nets whose pins changed or moved are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] $x $y]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength [dict keys $touched]] nets to route again"
global_route -end_incremental -allow_congestion

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract 5_eco_repaired
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
