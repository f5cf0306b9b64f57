# Repair on the routed top, timed on its extracted wires
# Global route has no slew or capacitance repair (too slow at this size, runs/13),
# and its setup and hold repair works on estimates. This round reads the detailed
# routes with their SPEF (eco_parasitics.tcl), repairs slew, capacitance, setup and
# hold, and routes the touched nets again. It writes 5_5_eco.odb, which eco_cuts.tcl
# takes to 5_route.odb; eco_parasitics.tcl gives the figures of either with
# ECO_DATABASE. The detailed router
# works over the whole block again: on the routes of runs/15 it ended its first
# pass with 21,254 violations, against 30,004 in the first routing of runs/16.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(TCB_ROOT)/flow/tcb_top/route_session.tcl
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_fillcell.spef
}
# The routed nets keep their SPEF, and the nets that the repair makes or changes
# are estimated from their placement. Without a source (runs/20) they were timed
# with no wire (EST-0027): repair_design judged 853 slew misses fixed with 373
# buffers, and sign-off still found 745 slew pins; its 462 hold buffers cost no
# wire, and 20 clock-gating checks missed setup at SS by up to 52.3 ps. A placement
# estimate ahead of the SPEF stops the repair (EST-0104, inconsistent parasitics
# state); with the source set after it, repair_design found 1,012 slew misses at
# 20% margin, as on the SPEF, and put in 810 buffers (a trial on runs/18's routes).
est::set_parasitics_src placement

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

# Stream port registers of both edges near the clock's reference arrival at every
# corner (review finding R9): the middle of their early and late arrivals against
# the mean of that over all of clk's register and gate clock pins, as
# eco_port_arrivals.tcl measures them. The tree balances them at SS on estimated
# wires. Each port leaf may take SLVT delay buffers (step as measured at each
# corner); the counts are chosen, one buffer at a time, to shrink the largest
# distance from the reference over both corners, so only leaves that come early
# take any; a tree delay buffer with only port registers behind it may also come
# out, which moves the leaves below it one step earlier. runs/19 measured the
# distance from the port registers' own mean, and its 21 buffers put the ingest
# registers 49.5 ps late at SS.
source $::env(TCB_ROOT)/flow/tcb_top/clock_balance_procs.tcl
proc read_port_arrivals {corner} {
  set registers {}
  set step {}
  set reference {}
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
      reference {
        set reference [lindex $line 1]
      }
      default {
        error "ECO: unread line in 5_4_ports_$corner.txt: $line"
      }
    }
  }
  close $file
  if {$step eq "" || $reference eq "" || [dict size $registers] < 100} {
    error "ECO: 5_4_ports_$corner.txt holds [dict size $registers] registers, step '$step', reference '$reference'"
  }
  list $registers $step $reference
}
set port_corners {}
foreach corner {slow fast} {
  lassign [read_port_arrivals $corner] registers step reference
  lappend port_corners $registers $step $reference
}
# Two bounds hold the port registers: sign-off's, within 44.4 ps (5% of the period)
# of the reference, and the plan's (review finding R9), within 25 ps of their own
# mean. The objective is the worse of the two, the second scaled to the first:
# runs/20 met the first alone and read 26.4 ps about the own mean at FF.
set port_limit_reference 44.4
set port_limit_mean 25.0
proc port_distances {counts corners} {
  set to_reference 0.0
  set to_mean 0.0
  foreach {registers step reference} $corners {
    set values {}
    dict for {name entry} $registers {
      lassign $entry leaf arrival
      set count [expr {[dict exists $counts $leaf] ? [dict get $counts $leaf] : 0}]
      lappend values [expr {$arrival + $count * $step}]
    }
    set mean [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
    foreach value $values {
      set to_reference [expr {max($to_reference, abs($value - $reference))}]
      set to_mean [expr {max($to_mean, abs($value - $mean))}]
    }
  }
  list $to_reference $to_mean
}
proc port_spread {counts corners} {
  lassign [port_distances $counts $corners] to_reference to_mean
  expr {max($to_reference, $to_mean * $::port_limit_reference / $::port_limit_mean)}
}
proc port_lateness {counts corners leaf} {
  set total 0.0
  foreach {registers step reference} $corners {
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

# Delay buffers that may come out: a tree delay buffer with one load, with only port
# registers behind it. Taking one out moves every port leaf below it one step earlier.
# Since the chains took HB1xp67 cells in their middle (8415c20), only the BUFx2 next
# to each leaf was such a buffer, and on runs/24 the balance found no move; an
# HB1xp67 inside a chain gives a BUFx2's delay (16.2 against 16.0 ps at SS) and
# counts as one step too.
proc clock_sinks {inst} {
  set total 0
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} {
      continue
    }
    set load [$iterm getInst]
    set name [[$load getMaster] getName]
    if {[string match ICG* $name] || [string match BUF* $name] || [string match HB* $name] || [string match INV* $name]} {
      incr total [clock_sinks $load]
    } else {
      incr total
    }
  }
  return $total
}
set leaf_registers {}
dict for {name entry} [lindex $port_corners 0] {
  dict incr leaf_registers [lindex $entry 0]
}
set removable {}
foreach leaf $port_leaves {
  set leaf_inst [$block findInst $leaf]
  if {$leaf_inst eq "NULL"} {
    error "ECO: port leaf $leaf not in the database"
  }
  foreach node [balance_chain $leaf_inst] {
    set name [$node getName]
    if {![string match clk_*balance_* $name] && ![string match clk_eco_ports_* $name]} {
      continue
    }
    if {[[$node getMaster] getName] ni {BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL}
        || [llength [[[$node findITerm Y] getNet] getITerms]] != 2} {
      continue
    }
    dict lappend removable $name $leaf
  }
}
set candidates {}
dict for {name leaves} $removable {
  set ports 0
  foreach leaf $leaves {
    incr ports [dict get $leaf_registers $leaf]
  }
  if {[clock_sinks [$block findInst $name]] == $ports} {
    dict set candidates $name $leaves
  }
}
puts "ECO: [dict size $candidates] tree delay buffers with only port registers behind them"
# The latest and earliest port registers at each corner, with their leaves' chains
foreach {registers step reference} $port_corners {
  set order [lsort -real -index 1 [lmap {name entry} $registers {list $name [lindex $entry 1] [lindex $entry 0]}]]
  foreach entry [concat [lrange $order 0 1] [lrange $order end-2 end]] {
    lassign $entry name arrival leaf
    set chain [lmap node [balance_chain [$block findInst $leaf]] {[$node getMaster] getName}]
    set removable_here 0
    dict for {buffer leaves} $candidates {
      if {$leaf in $leaves} {
        incr removable_here
      }
    }
    puts [format "ECO: port register %s %+.1f ps from the reference (step %.1f), leaf %s with %d port registers of %d sinks, %d removable ahead; chain %s" \
      $name [expr {$arrival - $reference}] $step $leaf [dict get $leaf_registers $leaf] [clock_sinks [$block findInst $leaf]] \
      $removable_here [lrange $chain 0 11]]
  }
}

# Leaf counts of a set of added buffers and removed delay buffers
proc port_effect {adds removed candidates} {
  set counts $adds
  foreach name $removed {
    foreach leaf [dict get $candidates $name] {
      dict incr counts $leaf -1
    }
  }
  return $counts
}

set port_adds {}
set port_removed {}
set spread [port_spread {} $port_corners]
puts [format "ECO: port registers within %.1f ps of the reference and %.1f ps of their mean (worst corner), %d leaves" \
  {*}[port_distances {} $port_corners] [llength $port_leaves]]
# Each round either gives one more buffer to the m earliest leaves, for the m that
# shrinks the distance most (one leaf at a time cannot move a whole edge), or takes
# out one delay buffer, whichever shrinks it more.
for {set round 0} {$round < 100} {incr round} {
  set counts [port_effect $port_adds $port_removed $candidates]
  set order [lsort -real -index 1 [lmap leaf $port_leaves {list $leaf [port_lateness $counts $port_corners $leaf]}]]
  set best {}
  set best_spread [expr {$spread - 0.5}]
  set trial $port_adds
  foreach entry $order {
    set leaf [lindex $entry 0]
    set count [expr {[dict exists $trial $leaf] ? [dict get $trial $leaf] : 0}]
    if {$count >= 6} {
      break
    }
    dict set trial $leaf [expr {$count + 1}]
    set value [port_spread [port_effect $trial $port_removed $candidates] $port_corners]
    if {$value < $best_spread} {
      set best [list $trial $port_removed]
      set best_spread $value
    }
  }
  foreach name [dict keys $candidates] {
    if {$name in $port_removed} {
      continue
    }
    set removed [concat $port_removed [list $name]]
    set value [port_spread [port_effect $port_adds $removed $candidates] $port_corners]
    if {$value < $best_spread} {
      set best [list $port_adds $removed]
      set best_spread $value
    }
  }
  if {$best eq {}} {
    break
  }
  lassign $best port_adds port_removed
  set spread $best_spread
}
foreach name $port_removed {
  set node [$block findInst $name]
  set feed [[$node findITerm A] getNet]
  set output [[$node findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $node} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $node
  odb::dbNet_destroy $output
  puts "ECO: delay buffer $name taken out, ahead of [llength [dict get $candidates $name]] port leaves"
}
set port_added 0
dict for {leaf count} $port_adds {
  if {$count <= 0} {
    continue
  }
  set inst [$block findInst $leaf]
  if {[llength [balance_chain_children $inst]] > 0} {
    set inst [balance_split $inst eco_ports]
  }
  balance_insert $inst $count clk_eco_ports
  incr port_added $count
  puts "ECO: port leaf $leaf takes $count delay buffers"
}
puts [format "ECO: %d port delay buffers added, %d taken out; port registers within %.1f ps of the reference and %.1f ps of their mean on the measured steps" \
  $port_added [llength $port_removed] {*}[port_distances [port_effect $port_adds $port_removed $candidates] $port_corners]]
# Repeaters cut by the routed slews (eco_repeaters.tcl) only with ECO_REPEATERS=1: in
# their first run (runs/20) the 995 repeaters that they put into the channel east of
# the array kept the incremental global route in its maze routing for over an hour
# before the detailed route had begun, and the run was stopped.
if {[info exists ::env(ECO_REPEATERS)] && $::env(ECO_REPEATERS) eq "1"} {
  source $::env(TCB_ROOT)/flow/tcb_top/eco_repeaters.tcl
}
# Slew and capacitance with the margins of the tree stage (cts_post.tcl): the new
# nets are timed on placement estimates, which miss the detours that the record
# bus takes round the channel east of the array.
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 8 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
# Hold endpoints that the repair leaves short (runs/24: -20.1 ps at
# u_result_stream.skid_valid after repair_timing -hold) take one delay cell at
# their data pin a round, up to 5 ps of slack, where the pin's setup slack is at
# least eco_hold_setup_floor ps: an HB1xp67 (RVT) adds about twice at SS what it
# adds at FF. Rounds end when no endpoint is short or none can take a cell.
set eco_hold_master HB1xp67_ASAP7_75t_R
set eco_hold_setup_floor 60.0
set eco_hold_target 5.0
set eco_hold_added 0
# Register data pins, clock-gate enables among them, read by their pin slacks
# (find_timing_paths with get_property on its path ends aborted in this OpenROAD).
set eco_hold_pins [all_registers -data_pins]
for {set round 0} {$round < 4} {incr round} {
  set mended 0
  set short 0
  foreach pin $eco_hold_pins {
    set hold [get_property $pin slack_min]
    if {$hold eq "" || $hold >= $eco_hold_target} {
      continue
    }
    incr short
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $eco_hold_setup_floor} {
      puts [format "ECO: hold at %s (%.1f ps) keeps no delay cell (setup slack %s)" $name $hold $setup]
      continue
    }
    insert_buffer -buffer_cell $eco_hold_master -load_pins [list $pin] \
      -buffer_name eco_hold_mend_$eco_hold_added -net_name eco_hold_mend_net_$eco_hold_added
    incr eco_hold_added
    incr mended
  }
  puts "ECO: hold round $round: $short endpoints under $eco_hold_target ps, $mended delay cells added"
  if {$mended == 0} {
    break
  }
}
puts "ECO: $eco_hold_added delay cells added after the hold repair"
# Slew and capacitance once more: the setup repair's resizing and VT swaps and the
# hold cells change loads and drives after the first pass. On runs/25 sign-off found
# one capacitance pin after this stage (an AOI21x1 into an SRAM write-data pin, 24.4
# fF against 23.0).
repair_design -slew_margin 20 -cap_margin 20 -verbose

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
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq [cell_state $inst]} {
    continue
  }
  dict set changed_cells $name 1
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
# Guides: the touched nets are routed globally against the wires of every other
# net, which are still in place, and the untouched nets keep the guides of the first
# global route. With wires present the global router routes only the nets that have
# none and takes the others' wires as obstacles. A full global route after the
# repair (runs/21) gave every net a new guide, 477 overflows where the first route
# had none, and setup, hold and port skew far from what the repair had timed. The
# incremental route (runs/24's stage) routed the touched nets without the usage of
# the others: 36% of their guide boxes lay in the channel east of the array, and the
# detailed route's first three passes ended with 47,433, 33,641 and 29,310
# violations before it was stopped. Routed against the others' wires (a scratch
# trial on the same repair, runs/24), the 2,802 touched nets ended global route with
# 13 overflows, and the detailed route's first two passes with 31,311 and 3,920,
# as the first route's 30,023 and 3,933.
set cleared 0
dict for {name net} $touched {
  $net clearGuides
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: [dict size $touched] nets to route again, $cleared of them had wires"
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/5_5_eco_congestion.rpt
# Every net with two pins or more has a guide.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided] > 0} {
  error "ECO: [llength $unguided] nets without a guide after the global route of the touched nets: [lrange $unguided 0 9]"
}
puts "ECO: every net guided"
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
orfs_write_db $::env(RESULTS_DIR)/5_5_eco.odb
