# Clock arrival balance over the block
#
# Each leaf of the core clock (the cell that drives register clock pins, or a
# tile leaf of the spine) gets delay buffers at its input until its registers
# arrive with the late end of the block. A tile's registers count at the tile's
# pin plus its own insertion delay, 265 ps on average in the routed tile.
global balance_block delay_master
set balance_block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set tile_latency 265.0
set balance_quantile 0.98

proc balance_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at $pin"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc balance_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "no clock input on [$inst getName]"
}

# Leaves with the mean arrival and the number of their registers
proc balance_leaves {tile_latency} {
  global balance_block
  estimate_parasitics -placement
  report_worst_slack -max
  set sums {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [balance_arrival [get_full_name $pin]]
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "tcb_tile"} {
      set arrival [expr {$arrival + $tile_latency}]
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

proc balance_target {leaves quantile} {
  set weighted {}
  set total 0
  foreach leaf [lsort -real -index 1 $leaves] {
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

proc balance_report {label leaves} {
  set arrivals [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
  set count [llength $arrivals]
  puts [format "%s: %d leaves, mean arrival %.1f to %.1f ps, median %.1f ps" $label $count \
    [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 2}]]]
  foreach leaf [lrange [lsort -real -decreasing -index 1 $leaves] 0 9] {
    lassign $leaf inst arrival count
    lassign [$inst getLocation] x y
    puts [format "  late leaf %s (%d registers) at %.1f %.1f: %.1f ps" [$inst getName] $count \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] $arrival]
  }
}

set ::clock_tree_built 1
read_sdc $::env(TCB_SDC)
set_propagated_clock [all_clocks]
set leaves [balance_leaves $tile_latency]
balance_report "Clock leaves before balance" $leaves
set target [balance_target $leaves $balance_quantile]
puts [format "Clock balance target %.1f ps" $target]

# The tree above a leaf, as its drivers up to the clock port
proc balance_chain {inst} {
  set chain {}
  while {1} {
    set net [[balance_input $inst] getNet]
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

# Register clock pins on a net, leaving out clock gates and buffers
proc balance_block_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  return $registers
}

proc balance_insert {inst count} {
  global balance_block delay_master balance_added
  set input [balance_input $inst]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    incr balance_added
    set feed [$input getNet]
    set delay [odb::dbInst_create $balance_block $delay_master "clk_balance_$balance_added"]
    set net [odb::dbNet_create $balance_block "clk_balance_net_$balance_added"]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $input connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
  }
}

# First round: each node of the tree gets the delay that all leaves below it
# still need, so that shared delay sits as high as it can. The second round
# corrects each leaf by what remains.
global balance_added
set balance_added 0
set step 26.0
set need {}
set parent {}
foreach leaf $leaves {
  lassign $leaf inst arrival
  set missing [expr {max(0.0, $target - $arrival)}]
  set below $inst
  foreach node [concat [list $inst] [balance_chain $inst]] {
    if {$node ne $inst} {
      dict set parent $below $node
      set below $node
    }
    if {![dict exists $need $node] || [dict get $need $node] > $missing} {
      dict set need $node $missing
    }
  }
}
set parent_of_leaf {}
dict for {child node} $parent {
  dict set parent_of_leaf $node 1
}

# The tile tree takes its delay at its root only, so that the columns stay
# matched for the chains between neighbouring tiles.
dict for {node missing} $need {
  if {[string match clk_tiles_* [$node getName]]} {
    continue
  }
  set above [expr {[dict exists $parent $node] ? [dict get $need [dict get $parent $node]] : 0.0}]
  set count [expr {int(floor(($missing - $above) / $step))}]
  if {$count > 0} {
    balance_insert $node $count
  }
}
set leaves [balance_leaves $tile_latency]
balance_report "Clock leaves after $balance_added delay buffers" $leaves

# A gate that drives registers and another gate gets a buffer for its registers,
# which takes their delay, so that the gates below it keep theirs.
set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach leaf $leaves {
  lassign $leaf inst arrival
  if {[string match clk_tiles* [$inst getName]] || $arrival >= $target - $step / 2} {
    continue
  }
  if {[dict exists $parent_of_leaf $inst]} {
    set output [$inst getFirstOutput]
    set registers [balance_block_registers [$output getNet]]
    set split [odb::dbInst_create $balance_block $split_master "[$inst getName]_registers"]
    set net [odb::dbNet_create $balance_block "[[$output getNet] getName]_registers"]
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
  balance_insert $inst [expr {int(floor(($target - $arrival) / $step + 0.5))}]
}
set leaves [balance_leaves $tile_latency]
balance_report "Clock leaves after $balance_added delay buffers" $leaves
