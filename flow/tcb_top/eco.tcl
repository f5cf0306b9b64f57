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

# Stream port registers of both edges to one arrival at every corner (review
# finding R9). The tree balances them at SS on estimated wires; on the routes of
# runs/16 the ingest registers came 15 ps before the mean at SS and 30 ps at FF, the
# result registers as much after, since the east branch is more wire and the west
# more cells. Each port leaf may take SLVT delay buffers (step as measured at each
# corner by eco_port_arrivals.tcl); the counts are chosen, one buffer at a time,
# to shrink the largest distance from the mean over both corners.
source $::env(TCB_ROOT)/flow/tcb_top/clock_balance_procs.tcl
proc read_port_arrivals {corner} {
  set registers {}
  set step {}
  set file [open $::env(RESULTS_DIR)/5_4_ports_$corner.txt]
  while {[gets $file line] >= 0} {
    switch -- [lindex $line 0] {
      register {
        lassign $line - name leaf arrival
        dict set registers $name [list $leaf $arrival]
      }
      step {
        set step [lindex $line 1]
      }
      default {
        error "ECO: unread line in 5_4_ports_$corner.txt: $line"
      }
    }
  }
  close $file
  if {$step eq "" || [dict size $registers] < 100} {
    error "ECO: 5_4_ports_$corner.txt holds [dict size $registers] registers and step '$step'"
  }
  list $registers $step
}
set port_corners {}
foreach corner {slow fast} {
  lassign [read_port_arrivals $corner] registers step
  lappend port_corners $registers $step
}
proc port_spread {counts corners} {
  set worst 0.0
  foreach {registers step} $corners {
    set values {}
    dict for {name entry} $registers {
      lassign $entry leaf arrival
      set count [expr {[dict exists $counts $leaf] ? [dict get $counts $leaf] : 0}]
      lappend values [expr {$arrival + $count * $step}]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach value $values {
      set worst [expr {max($worst, abs($value - $mean))}]
    }
  }
  return $worst
}
proc port_lateness {counts corners leaf} {
  set total 0.0
  foreach {registers step} $corners {
    set sum 0.0
    set number 0
    dict for {name entry} $registers {
      lassign $entry register_leaf arrival
      if {$register_leaf eq $leaf} {
        set sum [expr {$sum + $arrival}]
        incr number
      }
    }
    set count [expr {[dict exists $counts $leaf] ? [dict get $counts $leaf] : 0}]
    set total [expr {$total + $sum / $number + $count * $step}]
  }
  return $total
}
set port_leaves [lsort -unique [lmap entry [dict values [lindex $port_corners 0]] {lindex $entry 0}]]
set port_counts {}
set spread [port_spread $port_counts $port_corners]
puts [format "ECO: port registers within %.1f ps of their mean (worst corner), %d leaves" $spread [llength $port_leaves]]
# Each round gives one more buffer to the m earliest leaves, for the m that shrinks
# the spread most; one leaf at a time cannot move a whole edge.
for {set round 0} {$round < 100} {incr round} {
  set order [lsort -real -index 1 [lmap leaf $port_leaves {list $leaf [port_lateness $port_counts $port_corners $leaf]}]]
  set best {}
  set best_spread [expr {$spread - 0.5}]
  set trial $port_counts
  foreach entry $order {
    set leaf [lindex $entry 0]
    set count [expr {[dict exists $trial $leaf] ? [dict get $trial $leaf] : 0}]
    if {$count >= 6} {
      break
    }
    dict set trial $leaf [expr {$count + 1}]
    set value [port_spread $trial $port_corners]
    if {$value < $best_spread} {
      set best $trial
      set best_spread $value
    }
  }
  if {$best eq {}} {
    break
  }
  set port_counts $best
  set spread $best_spread
}
set port_added 0
dict for {leaf count} $port_counts {
  if {$count <= 0} {
    continue
  }
  set inst [$block findInst $leaf]
  if {$inst eq "NULL"} {
    error "ECO: port leaf $leaf not in the database"
  }
  if {[llength [balance_chain_children $inst]] > 0} {
    set inst [balance_split $inst eco_ports]
  }
  balance_insert $inst $count clk_eco_ports
  incr port_added $count
  puts "ECO: port leaf $leaf takes $count delay buffers"
}
puts [format "ECO: %d port delay buffers; port registers within %.1f ps of their mean on the measured steps" $port_added $spread]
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
# The router works from the guides of every net, with every signal wire taken off.
# Routing only the touched nets, with the other wires kept, stopped twice with
# DRT-1231 (a pin without an access point, u_accumulator.g_flags[6].group_pending[30]
# SE) at the same place, 60% through the first pass; the pin's neighbourhood had not
# changed, and with the nets of every cell within 5 um of a changed one routed again
# (16,157 nets) it stopped the same way (runs/17).
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: wires of $cleared nets cleared"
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
