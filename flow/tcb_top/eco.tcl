# Repair on the routed top, timed on its extracted wires
# Global route has no slew or capacitance repair (too slow at this size, runs/13),
# and its setup and hold repair works on estimates. This round reads the detailed
# routes with their SPEF (eco_parasitics.tcl), repairs slew, capacitance, setup and
# hold, and routes the touched nets again. It writes 5_route.odb, whose figures
# eco_parasitics.tcl gives with ECO_DATABASE=5_route.odb. The detailed router
# works over the whole block again: on the routes of runs/15 it ended its first
# pass with 21,254 violations, against 30,004 in the first routing of runs/16.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(TCB_ROOT)/flow/tcb_top/route_session.tcl
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_fillcell.spef
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Cells and connections as routed
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [cell_state $inst]
}
set routed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_nets [$net getName] [net_pins $net]
  }
}

# Repair
remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed_cells $name]} {
    continue
  }
  if {[lindex [dict get $routed_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
# Pin swaps and buffer removal change the nets of cells that stay as they are, so
# the connections are compared as well as the cells.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
# Violations left by the router are judged by sign-off's drc and routing checks,
# as after the first detailed route; the count is written here for the record.
set violations [detailed_route_num_drvs]
puts "ECO: $violations violations after detailed route"
set report [open $::env(REPORTS_DIR)/5_5_eco_drvs.txt w]
puts $report "violations $violations"
close $report
if {![design_is_routed -verbose]} {
  error "ECO: unrouted nets after detailed route"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
