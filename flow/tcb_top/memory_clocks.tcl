# SRAM clock pins onto the register tree, just ahead of their unit's registers
# The builder clocks macros on a tree of their own, well before the registers that
# talk to them, so the SRAM clock pins are left out of it (cts_pre.tcl) and fed here.
# Each pin gets a buffer of its own next to it, fed from the nearest ungated tree net
# that is early enough, and delay buffers in front until it arrives 40 ps ahead of
# the mean of its unit's registers. The fakeram views ask for 50 ps of hold at every
# input, which on the mean arrival took hold buffers on the write paths (576 right at
# the pins in a trial), and the early clock gives the read paths 40 ps more.
set block [ord::get_db_block]
set db [ord::get_db]
set pin_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set delay_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]

proc ungated_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
      return 0
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 0
}

proc late_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at $pin"
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc clock_timing {} {
  estimate_parasitics -placement
  report_worst_slack -max
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Clock timing with the tree built
set ::clock_tree_built 1
read_sdc $::env(TCB_SDC)
set_propagated_clock [all_clocks]
clock_timing

# Mean register arrival of each unit
set unit_arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_tile* $name]} {
    continue
  }
  dict lappend unit_arrivals [lindex [split $name .] 0] [late_arrival $name]
}
set targets {}
dict for {unit values} $unit_arrivals {
  dict set targets $unit [expr {[tcl::mathop::+ {*}$values] / [llength $values] - 40.0}]
}

# Candidate feeds: outputs of tree buffers that hang on the clk port through buffers alone.
# The region feeders and ribs count too: with the region trees on BUFx12f their
# builder nets near the code memories came too late, and those memories were fed
# from nets 186 to 226 um away (runs/21, tree-stage trial).
set feeds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf* $name] && ![string match delaybuf* $name]
      && ![string match clk_feed_* $name] && ![string match clk_rib_* $name]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || ![ungated_net [$output getNet]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend feeds [list $x $y [$output getNet] [late_arrival "$name/[[$output getMTerm] getName]"]]
}
if {[llength $feeds] == 0} {
  error "no ungated clock tree net to feed the memories"
}

# A buffer at each pin, fed from the nearest net that leaves room for it
set hooked {}
set ::memory_delays {}
foreach entry $::memory_clock_pins {
  lassign $entry inst pin_name
  set pin [$inst findITerm $pin_name]
  set unit [lindex [split [$inst getName] .] 0]
  set target [dict get $targets $unit]
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance inf
  foreach feed $feeds {
    lassign $feed x y net arrival
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$arrival < $target - 60 && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no early enough clock net for [$inst getName] $pin_name"
  }
  set stem "[string map {. _ \\ {} [ _ ] _} [$inst getName]]_${pin_name}"
  set buffer [odb::dbInst_create $block $pin_buffer "${stem}_buffer"]
  set net [odb::dbNet_create $block "${stem}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  place_at $buffer $px $py
  lappend hooked [list $inst $pin_name $buffer $stem $target]
  puts "[$inst getName] $pin_name fed from [$best getName], [expr {$best_distance / double($dbu)}] um away"
}
clock_timing

# Delay buffers ahead of each pin buffer, about 20 ps each at SS
foreach entry $hooked {
  lassign $entry inst pin_name buffer stem target
  set arrival [late_arrival "[$inst getName]/$pin_name"]
  set count [expr {max(0, int(round(($target - $arrival) / 20.0)))}]
  lassign [$buffer getLocation] x y
  for {set step 0} {$step < $count} {incr step} {
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set delay [odb::dbInst_create $block $delay_buffer "${stem}_delay_$step"]
    set net [odb::dbNet_create $block "${stem}_delay_net_$step"]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $input connect $net
    place_at $delay $x $y
  }
  dict set ::memory_delays [$inst getName]/$pin_name $count
}
clock_timing
foreach entry $hooked {
  lassign $entry inst pin_name buffer stem target
  puts [format "%s %s: %.1f ps against %.1f ps for its unit, %d delay buffers" [$inst getName] $pin_name \
    [late_arrival "[$inst getName]/$pin_name"] $target [dict get $::memory_delays [$inst getName]/$pin_name]]
}
