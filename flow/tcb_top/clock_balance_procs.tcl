# Clock balance procedures, shared by the tree stage and the global route
global balance_block delay_master middle_master coarse_masters balance_added balance_names
set balance_block [ord::get_db_block]
# SLVT delay buffers, about 18 ps each at SS: their delay shrinks to 0.6 of it at
# FF, against 0.45 for RVT, nearer to the trunk's buffers and wire, so a padded
# leaf keeps its place at FF better (design review C5).
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
# Long delays are made mostly of HB4xp67 (SLVT), which gives a picosecond of delay
# for about a quarter of a BUFx2's power. In chains of their own kind at SS
# (scripts/delay_cells.tcl) the BUFx2 gives 16.0 ps and the HB4xp67 61.3 ps for
# 0.76 of its power at TT, and each keeps 0.54 to 0.56 of its SS delay at FF. In
# the tree (runs/21, sixth trial at the tree stage, placement estimates) the BUFx2
# gave 21.1 ps at SS and 0.49 of it at FF, and the HB4xp67 54.7 ps and 0.52.
# runs/20's 4,471 BUFx2 delay buffers took 9.8 mW on every cycle, idle or not.
# A chain of n steps of 18 ps has HB4xp67 cells counted as 3 steps, then HB1xp67
# cells of one step each, and one BUFx2 next to the leaf for its drive; the later
# rounds make up what a chain lacks (they only add delay). Inside a chain an HB1xp67
# drives only the next delay cell, and gives a BUFx2's delay there (16.2 against
# 16.0 ps at SS) for 0.44 of its power at TT. On runs/18's placement this took the
# clock cells above the gates from 11.47 to 10.61 mW at the tree stage (runs/23).
set coarse_masters [list [list [[ord::get_db] findMaster HB4xp67_ASAP7_75t_SL] 3.0]]
set middle_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_SL]

# Cells of a chain of count steps, in the order of insertion: the last is next to
# the leaf. (The third to fifth trials of runs/21 had the order reversed, so a chain
# with an HB4xp67 drove its leaf from it, at up to 98 ps of slew.)
proc balance_chain_masters {count} {
  global delay_master middle_master coarse_masters
  if {$count <= 0} {
    return {}
  }
  set rest [expr {double($count - 1)}]
  set far {}
  foreach entry $coarse_masters {
    lassign $entry master steps
    set number [expr {int(floor($rest / $steps))}]
    set rest [expr {$rest - $number * $steps}]
    set far [concat $far [lrepeat $number $master]]
  }
  concat $far [lrepeat [expr {int(round($rest))}] $middle_master] [list $delay_master]
}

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
# its lead (a dictionary by instance, with a default) later than it arrives, so
# that the balance puts it that much early.
proc balance_leaves {tile_latency {parasitics placement} {memory_lead {default 0.0}}} {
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
      set name [[$iterm getInst] getName]
      set lead [expr {[dict exists $memory_lead $name] ? [dict get $memory_lead $name] : [dict get $memory_lead default]}]
      set arrival [expr {$arrival + $lead}]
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

# Target of the balance: late_share before the latest leaf that no delay can move,
# the later of the last tile column (its pins plus the tile's insertion) and the
# top's own late end (its registers' 98th percentile). Every earlier leaf is brought
# to the target, within half a delay step, so the block's registers span about
# late_share plus that. Balancing to the block's late end had put the tile registers
# at up to 767 ps (runs/15), and to the tile registers' mean in a trial left 143 ps
# between the earliest leaves and the last tile column (runs/16).
proc balance_window_target {leaves late_share} {
  set tile_late 0.0
  set top {}
  foreach leaf $leaves {
    lassign $leaf inst arrival count
    if {[string match clk_tiles* [$inst getName]]} {
      set tile_late [expr {max($tile_late, $arrival)}]
    } else {
      lappend top $leaf
    }
  }
  set top_late [balance_target $top 0.98]
  puts [format "Balance window: last tile column %.1f ps, top's late end %.1f ps" $tile_late $top_late]
  return [expr {max($tile_late, $top_late) - $late_share}]
}

# A region feeder followed by another feeder takes no delay, so that the delay of a
# region stands at the far end of its feeder, by the region, and not at the rib:
# in runs/25 ten feeders at one rib buffer, with their delay chains, stood in one
# spot of the channel beside the tile array, where sign-off's VSS drop peaked. The
# set is taken before any delay goes in, since a delay cell put in after a feeder
# would hide the feeder behind it.
proc balance_mid_feeders {} {
  global balance_block
  set mid {}
  foreach inst [$balance_block getInsts] {
    if {![string match clk_feed_* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match clk_feed_* [[$iterm getInst] getName]]} {
        dict set mid $inst 1
        break
      }
    }
  }
  return $mid
}

# Leaves with each tile leaf counted late_share earlier, so that a balance to the
# target brings the tiles to the window's late end
proc balance_tiles_late {leaves late_share} {
  lmap leaf $leaves {
    lassign $leaf inst arrival count
    if {[string match clk_tiles* [$inst getName]]} {
      list $inst [expr {$arrival - $late_share}] $count
    } else {
      set leaf
    }
  }
}

# Mean late clock arrival over the top's own registers: the tiles and the SRAMs
# left out, as sign-off's clock reference leaves out block macros
proc balance_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set total [expr {$total + [balance_arrival [get_full_name $pin]]}]
    incr count
  }
  if {$count == 0} {
    error "no register on clk for the mean arrival"
  }
  expr {$total / $count}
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

# Delay of count steps at a cell's clock input (each inserted cell goes between the
# one inserted before it and the cell, so the last is next to the cell)
proc balance_insert {inst count {stem clk_balance}} {
  global balance_block balance_added balance_names
  set masters [balance_chain_masters $count]
  set input [balance_input $inst]
  lassign [$inst getLocation] x y
  foreach master $masters {
    incr balance_added
    dict incr balance_names $stem
    set number [dict get $balance_names $stem]
    set feed [$input getNet]
    set delay [odb::dbInst_create $balance_block $master "${stem}_$number"]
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

# The clk port registers of both streams, by instance name: the first registers
# behind the stream inputs and the last ones ahead of the stream outputs
proc stream_port_registers {} {
  set pins [concat \
    [get_fanout -from [get_ports {s_axis_tdata* s_axis_tvalid m_axis_tready}] -endpoints_only -flat] \
    [get_fanin -to [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast s_axis_tready}] -startpoints_only -flat]]
  set registers {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
      dict set registers [$inst getName] $inst
    }
  }
  return $registers
}

# Leaves of the stream port registers
proc balance_port_leaves {} {
  set leaves {}
  dict for {name inst} [stream_port_registers] {
    dict set leaves [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] 1
  }
  dict keys $leaves
}

# The port registers of both edges come together (review finding R9), near the
# clock reference, which is the mean arrival over the top's registers: every port
# leaf earlier than port_lead before that mean by more than half a step takes delay
# up to it. A leaf that also drives other clock cells gets a buffer for its
# registers first. The port registers stand port_lead ahead of the mean at SS
# because their branches are mostly wire and BUFx24, which keep more of their delay
# at FF than the delay chains of the other leaves, and because the routes add to
# them: leaves padded to 10 ps before the mean at the tree stage read 10.6 to 14.2
# ps after the reference at SS and 39.3 to 43.2 ps after it at FF on the routes
# (runs/26), so 35 ps puts them about as far before it at SS as after it at FF.
set ::port_lead 35.0
proc balance_ports {leaves step stem} {

  set arrivals {}
  foreach leaf $leaves {
    dict set arrivals [lindex $leaf 0] [lindex $leaf 1]
  }
  set port_leaves {}
  foreach inst [balance_port_leaves] {
    if {[dict exists $arrivals $inst]} {
      lappend port_leaves $inst
    }
  }
  set mean [balance_register_mean]
  set latest [expr {$mean - $::port_lead}]
  set port_arrivals [lmap inst $port_leaves {dict get $arrivals $inst}]
  puts [format "Port leaves: %d, %.1f to %.1f ps; registers' mean %.1f ps, port target %.1f ps" \
    [llength $port_leaves] [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] $mean $latest]
  set added 0
  foreach inst $port_leaves {
    set arrival [dict get $arrivals $inst]
    set count [expr {int(floor(($latest - $arrival) / $step + 0.5))}]
    if {$count <= 0} {
      continue
    }
    if {[llength [balance_chain_children $inst]] > 0} {
      set inst [balance_split $inst ports]
    }
    balance_insert $inst $count $stem
    incr added $count
  }
  puts [format "Port leaves: %d, target %.1f ps, %d delay buffers" [llength $port_leaves] $latest $added]
}

# Clock cells driven by a cell's output
proc balance_chain_children {inst} {
  set children {}
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst
        && ([string match ICG* [$master getName]] || [string match BUF* [$master getName]]
            || [string match HB* [$master getName]])} {
      lappend children [$iterm getInst]
    }
  }
  return $children
}

