# Clock balance on the global routes
#
# clock_balance.tcl balances the tree on placement estimates. On the global routes
# of the second top run (b44588e, runs/14) the spine and tile-tree nets came out
# two to three times longer than their Steiner trees (clk_spine_net_4: 313 um for a
# 100 um step; clk_tile_root_net_8: 445 um), so the tile pins arrived at 631 to
# 691 ps at SS against 493 to 536 ps estimated, while the register regions kept
# theirs. Hold at the tiles' context inputs then read -256 ps and setup from the
# east column to the west lost up to 320 ps to skew. Here the leaves are balanced
# again with the routed wires, as clock_balance.tcl does: a leaf is a cell that
# drives register clock pins, a tile counts at its pin plus its own insertion delay,
# and each node of the tree gets the delay that every leaf below it still needs.
# Delay is only added; the spine and the tile tree below its root take none.
# Routes that the changes touch are routed again, and came out shorter (a spine
# net that had taken a detour), so each round measures afresh.
# It routes its changes incrementally.

namespace eval rebalance {
  variable block [ord::get_db_block]
  variable delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  variable split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  variable tile_latency 265.0
  variable quantile 0.98
  variable step 26.0
  variable memory_lead 150.0
  variable added 0
}

proc rebalance::arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at $pin"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc rebalance::input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "no clock input on [$inst getName]"
}

# Leaves as {driver mean_arrival register_count}, on the global routes
proc rebalance::leaves {} {
  variable tile_latency
  variable memory_lead
  estimate_parasitics -global_routing
  report_worst_slack -max
  set sums {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [arrival [get_full_name $pin]]
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "tcb_tile"} {
      set arrival [expr {$arrival + $tile_latency}]
    }
    # An SRAM is balanced to come memory_lead early, so that the registers
    # that write it hold at the fast corner, where the delay buffers above the SRAM
    # shrink more than the wires above its registers; its read path gains as much.
    if {[string match fake* [[[$iterm getInst] getMaster] getName]]} {
      set arrival [expr {$arrival + $memory_lead}]
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set total 0.0
    set count 0
    if {[dict exists $sums $driver]} {
      lassign [dict get $sums $driver] total count
    }
    dict set sums $driver [list [expr {$total + $arrival}] [expr {$count + 1}]]
  }
  set leaves {}
  dict for {driver entry} $sums {
    lassign $entry total count
    lappend leaves [list $driver [expr {$total / $count}] $count]
  }
  return $leaves
}

proc rebalance::target {leaves} {
  variable quantile
  set total 0
  foreach leaf $leaves {
    incr total [lindex $leaf 2]
  }
  set seen 0
  foreach leaf [lsort -real -index 1 $leaves] {
    incr seen [lindex $leaf 2]
    if {$seen >= $quantile * $total} {
      return [lindex $leaf 1]
    }
  }
  return [lindex [lindex [lsort -real -index 1 $leaves] end] 1]
}

proc rebalance::report {label leaves} {
  set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
  set count [llength $arrivals]
  puts [format "%s: %d leaves, mean arrival %.1f to %.1f ps, median %.1f ps" $label $count \
    [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 2}]]]
  foreach leaf [lrange [lsort -real -index 1 $leaves] 0 4] {
    lassign $leaf inst arrival count
    puts [format "  early leaf %s (%d registers): %.1f ps" [$inst getName] $count $arrival]
  }
  foreach leaf [lrange [lsort -real -decreasing -index 1 $leaves] 0 4] {
    lassign $leaf inst arrival count
    puts [format "  late leaf %s (%d registers): %.1f ps" [$inst getName] $count $arrival]
  }
}

# Drivers above a cell, up to the clock port
proc rebalance::chain {inst} {
  set chain {}
  while {1} {
    set net [[input $inst] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return $chain
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $chain
    }
    set inst [$driver getInst]
    lappend chain $inst
  }
}

proc rebalance::insert {inst count} {
  variable block
  variable delay_master
  variable added
  set input [input $inst]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    incr added
    set feed [$input getNet]
    set delay [odb::dbInst_create $block $delay_master "clk_rebalance_$added"]
    set net [odb::dbNet_create $block "clk_rebalance_net_$added"]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $input connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
  }
}

# The tile tree takes its delay at its root only, so that the columns stay matched
# for the chains between neighbouring tiles.
proc rebalance::fixed {inst} {
  string match {clk_tiles_*} [$inst getName]
}

# The tile tree's root takes what its earliest tile leaf still needs.
proc rebalance::tiles {leaves target} {
  variable block
  variable step
  set missing {}
  foreach leaf $leaves {
    lassign $leaf inst arrival
    if {[fixed $inst]} {
      lappend missing [expr {$target - $arrival}]
    }
  }
  set count [expr {int(floor([tcl::mathfunc::min {*}$missing] / $step + 0.25))}]
  if {$count > 0} {
    insert [$block findInst clk_tile_root_8] $count
  }
  return $count
}

# One round: shared delay as high in the tree as it can sit
proc rebalance::shared {leaves target} {
  variable step
  set need {}
  set parent {}
  foreach leaf $leaves {
    lassign $leaf inst arrival
    set missing [expr {max(0.0, $target - $arrival)}]
    set below $inst
    foreach node [concat [list $inst] [chain $inst]] {
      if {$node ne $inst} {
        dict set parent $below $node
        set below $node
      }
      if {![dict exists $need $node] || [dict get $need $node] > $missing} {
        dict set need $node $missing
      }
    }
  }
  dict for {node missing} $need {
    if {[fixed $node] || [string match {clk_spine*} [$node getName]]} {
      continue
    }
    # delay already given above: that of the nearest ancestor that takes delay
    set above 0.0
    set up $node
    while {[dict exists $parent $up]} {
      set up [dict get $parent $up]
      if {![fixed $up] && ![string match {clk_spine*} [$up getName]]} {
        set above [dict get $need $up]
        break
      }
    }
    set count [expr {int(floor(($missing - $above) / $step))}]
    if {$count > 0} {
      insert $node $count
    }
  }
  return $parent
}

# Second round: each early leaf by what remains; a leaf that also drives other
# clock cells gets a buffer for its own registers, which takes their delay.
proc rebalance::leafwise {leaves target} {
  variable block
  variable split_master
  variable step
  set parents {}
  foreach leaf $leaves {
    foreach node [chain [lindex $leaf 0]] {
      dict set parents $node 1
      break
    }
  }
  foreach leaf $leaves {
    lassign $leaf inst arrival
    if {[fixed $inst] || $arrival >= $target - $step / 2} {
      continue
    }
    if {[dict exists $parents $inst]} {
      set output [$inst getFirstOutput]
      set registers {}
      foreach iterm [[$output getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend registers $iterm
        }
      }
      if {[llength $registers] == 0} {
        continue
      }
      set split [odb::dbInst_create $block $split_master "[$inst getName]_rebalanced"]
      set net [odb::dbNet_create $block "[[$output getNet] getName]_rebalanced"]
      $net setSigType CLOCK
      [$split findITerm A] connect [$output getNet]
      [$split findITerm Y] connect $net
      foreach iterm $registers {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [$inst getLocation] x y
      $split setLocation $x $y
      $split setPlacementStatus PLACED
      set inst $split
    }
    insert $inst [expr {int(floor(($target - $arrival) / $step + 0.5))}]
  }
}

set rebalance_leaves [rebalance::leaves]
rebalance::report "Clock leaves on the global routes" $rebalance_leaves
set rebalance_target [rebalance::target $rebalance_leaves]
puts [format "Clock rebalance target %.1f ps" $rebalance_target]
global_route -start_incremental
rebalance::shared $rebalance_leaves $rebalance_target
puts "Clock rebalance, shared round: $rebalance::added delay buffers"
detailed_placement
global_route -end_incremental -resistance_aware -allow_congestion
set rebalance_leaves [rebalance::leaves]
rebalance::report "Clock leaves after the shared round" $rebalance_leaves
global_route -start_incremental
rebalance::leafwise $rebalance_leaves $rebalance_target
puts "Clock rebalance, leaf round: $rebalance::added delay buffers"
puts "Clock rebalance, tile root: [rebalance::tiles $rebalance_leaves $rebalance_target] delay buffers"
detailed_placement
global_route -end_incremental -resistance_aware -allow_congestion
set rebalance_leaves [rebalance::leaves]
rebalance::report "Clock leaves after the leaf round" $rebalance_leaves
global_route -start_incremental
puts "Clock rebalance, tile root again: [rebalance::tiles $rebalance_leaves $rebalance_target] delay buffers"
detailed_placement
global_route -end_incremental -resistance_aware -allow_congestion
set rebalance_leaves [rebalance::leaves]
rebalance::report "Clock leaves after the rebalance, $rebalance::added delay buffers" $rebalance_leaves
