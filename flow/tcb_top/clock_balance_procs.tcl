# Clock balance procedures, shared by the tree stage and the global route
global balance_block delay_master balance_added balance_names
set balance_block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set balance_added 0
set balance_names {}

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

# Leaves with the mean arrival and the number of their registers. An SRAM counts
# memory_lead later than it arrives, so that the balance puts it that much early.
proc balance_leaves {tile_latency {parasitics placement} {memory_lead 0.0}} {
  estimate_parasitics -$parasitics
  report_worst_slack -max
  set sums {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [balance_arrival [get_full_name $pin]]
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] getName] eq "tcb_tile"} {
      set arrival [expr {$arrival + $tile_latency}]
    }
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

proc balance_insert {inst count {stem clk_balance}} {
  global balance_block delay_master balance_added balance_names
  set input [balance_input $inst]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    incr balance_added
    set number [dict incr balance_names $stem]
    set feed [$input getNet]
    set delay [odb::dbInst_create $balance_block $delay_master "${stem}_$number"]
    set net [odb::dbNet_create $balance_block "${stem}_net_$number"]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $input connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
  }
}

# What each node of the tree still needs (the least that any leaf below it needs),
# and each node's parent; returns {need parent}
proc balance_needs {leaves target} {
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
  list $need $parent
}

# A buffer for the registers that a clock cell drives, beside its other loads;
# returns the buffer, which then takes the registers' delay
proc balance_split {inst suffix} {
  global balance_block
  set output [$inst getFirstOutput]
  set registers [balance_block_registers [$output getNet]]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set split [odb::dbInst_create $balance_block $master "[$inst getName]_$suffix"]
  set net [odb::dbNet_create $balance_block "[[$output getNet] getName]_$suffix"]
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
  return $split
}
