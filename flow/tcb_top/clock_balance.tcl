# Clock arrival balance over the block
#
# Each leaf of the core clock (the cell that drives register clock pins, or a
# tile leaf of the spine) gets delay buffers at its input until its registers
# arrive at the target of the block's window (balance_window_target). A tile's
# registers count at the tile's pin plus its own insertion delay, 264 ps on
# average in the routed tile (255 to 278 ps, runs/16).
source $::env(TCB_ROOT)/flow/tcb_top/clock_balance_procs.tcl
set tile_latency 264.0

set ::clock_tree_built 1
read_sdc $::env(TCB_SDC)
set_propagated_clock [all_clocks]
set leaves [balance_leaves $tile_latency]
balance_report "Clock leaves before balance" $leaves
# The top's leaves come up to the late end of the window, with the tiles: the
# stream port registers hang on branches of wire and BUFx24 that keep their delay
# at FF, while the other leaves' delay chains shrink there, so the mean of the
# top's registers (the port budgets' reference) must stand at the port leaves'
# late end at SS for the port registers to stay within 5% of the period of it at
# FF. With the top 50 ps before the tiles, the port registers read 39.2, 47.3 and
# 55.6 ps from the reference at SS, TT and FF (runs/26).
set late_share 0.0
set target [balance_window_target $leaves $late_share]
puts [format "Clock balance target %.1f ps" $target]

# First round: each node of the tree gets the delay that all leaves below it
# still need, so that shared delay sits as high as it can. The second round
# corrects each leaf by what remains. The tiles keep the late end of the window,
# late_share after the target.
set step 18.0
lassign [balance_needs [balance_tiles_late $leaves $late_share] $target] need parent
set parent_of_leaf {}
dict for {child node} $parent {
  dict set parent_of_leaf $node 1
}

# The tile tree takes its delay at its root only, so that the columns stay
# matched for the chains between neighbouring tiles, and the tile trunk takes
# none, so that the delay cells stand at the hub rather than at the clock port.
set ::mid_feeders [balance_mid_feeders]
proc balance_takes_delay {node} {
  expr {![string match clk_tiles_* [$node getName]] && ![string match clk_tile_trunk_* [$node getName]]
    && ![dict exists $::mid_feeders $node]}
}
dict for {node missing} $need {
  if {![balance_takes_delay $node]} {
    continue
  }
  # delay already given above: that of the nearest ancestor that takes delay
  set above 0.0
  set up $node
  while {[dict exists $parent $up]} {
    set up [dict get $parent $up]
    if {[balance_takes_delay $up]} {
      set above [dict get $need $up]
      break
    }
  }
  set count [expr {int(floor(($missing - $above) / $step))}]
  if {$count > 0} {
    balance_insert $node $count
  }
}
set leaves [balance_leaves $tile_latency]
balance_report "Clock leaves after $balance_added delay buffers" $leaves

# A gate that drives registers and another gate gets a buffer for its registers,
# which takes their delay, so that the gates below it keep theirs. The port leaves
# wait for the port round.
set port_leaf_set {}
foreach inst [balance_port_leaves] {
  dict set port_leaf_set $inst 1
}
# The round repeats on fresh arrivals while leaves stay early: a delay chain ahead
# of a gate copy takes the copy's clock-pin load off the gate above it, so sixteen
# chains under one gate made that gate faster by about as much as they gave, and its
# copies stayed 60 ps before the target (tree-stage trial on runs/25's placement).
for {set pass 1} {$pass <= 3} {incr pass} {
  set early 0
  foreach leaf $leaves {
    lassign $leaf inst arrival
    if {[string match clk_tiles* [$inst getName]] || [dict exists $port_leaf_set $inst]
        || $arrival >= $target - $step / 2} {
      continue
    }
    incr early
    if {[dict exists $parent_of_leaf $inst]
        && [llength [balance_chain_children $inst]] > 0} {
      set inst [balance_split $inst registers]
    }
    balance_insert $inst [expr {int(floor(($target - $arrival) / $step + 0.5))}]
  }
  set leaves [balance_leaves $tile_latency]
  balance_report "Clock leaves after $balance_added delay buffers (leaf round $pass, $early early leaves)" $leaves
  if {$early == 0} {
    break
  }
}

# Port registers together, near the mean of the top's registers
balance_ports $leaves $step clk_balance
set leaves [balance_leaves $tile_latency]
balance_report "Clock leaves after the port round, $balance_added delay buffers" $leaves

