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

source $::env(TCB_ROOT)/flow/tcb_top/clock_balance_procs.tcl

namespace eval rebalance {
  variable block [ord::get_db_block]
  variable tile_latency 265.0
  variable quantile 0.98
  variable step 26.0
  # SRAMs come this much early, so that the registers that write them hold at FF,
  # where the delay buffers above an SRAM shrink more than the wires above its
  # registers; the read paths gain as much.
  variable memory_lead 150.0
}

proc rebalance::leaves {} {
  variable tile_latency
  variable memory_lead
  balance_leaves $tile_latency global_routing $memory_lead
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
    balance_insert [$block findInst clk_tile_root_8] $count clk_rebalance
  }
  return $count
}

# One round: shared delay as high in the tree as it can sit
proc rebalance::shared {leaves target} {
  variable step
  lassign [balance_needs $leaves $target] need parent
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
      balance_insert $node $count clk_rebalance
    }
  }
  return $parent
}

# Second round: each early leaf by what remains; a leaf that also drives other
# clock cells gets a buffer for its own registers, which takes their delay.
proc rebalance::leafwise {leaves target} {
  variable step
  set parents {}
  foreach leaf $leaves {
    foreach node [balance_chain [lindex $leaf 0]] {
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
      if {[llength [balance_block_registers [[$inst getFirstOutput] getNet]]] == 0} {
        continue
      }
      set inst [balance_split $inst rebalanced]
    }
    balance_insert $inst [expr {int(floor(($target - $arrival) / $step + 0.5))}] clk_rebalance
  }
}

set rebalance_leaves [rebalance::leaves]
balance_report "Clock leaves on the global routes" $rebalance_leaves
set rebalance_target [balance_target $rebalance_leaves $rebalance::quantile]
puts [format "Clock rebalance target %.1f ps" $rebalance_target]
global_route -start_incremental
rebalance::shared $rebalance_leaves $rebalance_target
puts "Clock rebalance, shared round: $balance_added delay buffers"
detailed_placement
global_route -end_incremental -resistance_aware -allow_congestion
set rebalance_leaves [rebalance::leaves]
balance_report "Clock leaves after the shared round" $rebalance_leaves
global_route -start_incremental
rebalance::leafwise $rebalance_leaves $rebalance_target
puts "Clock rebalance, leaf round: $balance_added delay buffers"
puts "Clock rebalance, tile root: [rebalance::tiles $rebalance_leaves $rebalance_target] delay buffers"
detailed_placement
global_route -end_incremental -resistance_aware -allow_congestion
set rebalance_leaves [rebalance::leaves]
balance_report "Clock leaves after the leaf round" $rebalance_leaves
global_route -start_incremental
puts "Clock rebalance, tile root again: [rebalance::tiles $rebalance_leaves $rebalance_target] delay buffers"
detailed_placement
global_route -end_incremental -resistance_aware -allow_congestion
set rebalance_leaves [rebalance::leaves]
balance_report "Clock leaves after the rebalance, $balance_added delay buffers" $rebalance_leaves
