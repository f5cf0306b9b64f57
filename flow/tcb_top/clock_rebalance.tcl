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
  variable tile_latency 264.0
  variable step 18.0
  # The tiles keep the window's late end, as at the tree stage (clock_balance.tcl).
  variable late_share 0.0
  # SRAMs come up to this much early, so that the registers that write them hold at
  # FF, where the delay buffers above an SRAM shrink more than the wires above its
  # registers; the read paths gain as much. Each SRAM's own lead is set from its
  # slacks below. The most is 90 ps: the earliest SRAM sets the early end of the
  # block's skew, and in runs/25 a context memory's lead of 106 ps put it 74 ps before
  # the mean of the top's registers (flat skew 170.8 ps at SS).
  variable memory_lead_most 90.0
  variable memory_lead_least 30.0
  variable memory_lead {default 150.0}
  # memory_clocks.tcl left each SRAM this much ahead of its unit's registers.
  variable memory_lead_now 40.0
}

# Each SRAM's lead from its setup slacks on the global routes: a clock earlier by d
# takes d from its input side and gives d to its output side, so the lead moves from
# memory_lead_now by half their difference, within memory_lead_least to
# memory_lead_most. A lead of 150 ps for all had cost the bank SRAMs' ce_in and
# addr_in up to 171 ps of setup (runs/15), while their read side had slack to spare.
# The least lead keeps some of the 50 ps hold of the fakeram views at FF, where a
# lead of 0 left direct inputs 13 to 20 ps short (design review C6); hold repair
# takes the rest at the pins.
proc rebalance::memory_leads {} {
  variable memory_lead
  variable memory_lead_most
  variable memory_lead_least
  variable memory_lead_now
  estimate_parasitics -global_routing
  set leads {default 150.0}
  foreach inst [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $slack
      } else {
        lappend outputs $slack
      }
    }
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
      continue
    }
    set in_slack [tcl::mathfunc::min {*}$inputs]
    set out_slack [tcl::mathfunc::min {*}$outputs]
    set lead [expr {$memory_lead_now + ($in_slack - $out_slack) / 2.0}]
    set lead [expr {min($memory_lead_most, max($memory_lead_least, $lead))}]
    dict set leads [[sta::sta_to_db_inst $inst] getName] $lead
    puts [format "SRAM %s: input slack %.1f ps, output slack %.1f ps, lead %.1f ps" \
      [get_full_name $inst] $in_slack $out_slack $lead]
  }
  set memory_lead $leads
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

# The tile tree's root takes what its latest tile leaf still needs to reach the
# window's late end.
proc rebalance::tiles {leaves target} {
  variable block
  variable step
  variable late_share
  set missing {}
  foreach leaf $leaves {
    lassign $leaf inst arrival
    if {[fixed $inst]} {
      lappend missing [expr {$target + $late_share - $arrival}]
    }
  }
  set count [expr {int(floor([tcl::mathfunc::min {*}$missing] / $step + 0.25))}]
  if {$count > 0} {
    foreach inst [$block getInsts] {
      if {[string match clk_tile_root_* [$inst getName]]} {
        balance_insert $inst $count clk_rebalance
      }
    }
  }
  return $count
}

# One round: shared delay as high in the tree as it can sit
proc rebalance::shared {leaves target} {
  variable step
  variable late_share
  lassign [balance_needs [balance_tiles_late $leaves $late_share] $target] need parent
  set mid_feeders [balance_mid_feeders]
  dict for {node missing} $need {
    if {[fixed $node] || [string match {clk_spine*} [$node getName]] || [string match {clk_tile_trunk*} [$node getName]]
        || [dict exists $mid_feeders $node]} {
      continue
    }
    # delay already given above: that of the nearest ancestor that takes delay
    set above 0.0
    set up $node
    while {[dict exists $parent $up]} {
      set up [dict get $parent $up]
      if {![fixed $up] && ![string match {clk_spine*} [$up getName]] && ![string match {clk_tile_trunk*} [$up getName]]
          && ![dict exists $mid_feeders $up]} {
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
  # the port leaves wait for the port round
  set port_leaf_set {}
  foreach inst [balance_port_leaves] {
    dict set port_leaf_set $inst 1
  }
  foreach leaf $leaves {
    lassign $leaf inst arrival
    if {[fixed $inst] || [dict exists $port_leaf_set $inst] || $arrival >= $target - $step / 2} {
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

rebalance::memory_leads
set rebalance_leaves [rebalance::leaves]
balance_report "Clock leaves on the global routes" $rebalance_leaves
set rebalance_target [balance_window_target $rebalance_leaves $rebalance::late_share]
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
# A second leaf round on fresh arrivals: chains ahead of gate copies unload the gate
# above them, which then comes earlier (clock_balance.tcl).
global_route -start_incremental
rebalance::leafwise $rebalance_leaves $rebalance_target
puts "Clock rebalance, second leaf round: $balance_added delay buffers"
puts "Clock rebalance, tile root again: [rebalance::tiles $rebalance_leaves $rebalance_target] delay buffers"
detailed_placement
global_route -end_incremental -resistance_aware -allow_congestion
set rebalance_leaves [rebalance::leaves]
balance_report "Clock leaves after the rebalance, $balance_added delay buffers" $rebalance_leaves

global_route -start_incremental
balance_ports $rebalance_leaves $rebalance::step clk_rebalance
detailed_placement
global_route -end_incremental -resistance_aware -allow_congestion
set rebalance_leaves [rebalance::leaves]
balance_report "Clock leaves after the port round, $balance_added delay buffers" $rebalance_leaves

