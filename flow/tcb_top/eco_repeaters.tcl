# Repeaters on the routed nets whose far end misses the slew limit, sourced by
# eco.tcl after the port balance and ahead of repair_design
# repair_design sizes its repeaters on the distance between the pins, while the
# record bus from the east tile column to its selects routes round the crowded
# channel east of the array, several times that distance (runs/19: 74 fF behind a
# BUFx2 on a net whose pins stand 94 um apart, 1.1 ns of slew). The extracted
# routes are read here instead: each net with a load over the limit is cut into
# equal parts on the line from its driver to those loads, enough of them that the
# wire's own delay, which grows with the square of its length, comes under the
# limit. The parts are routed anew, on guides of their own.

set repeater_master BUFx4f_ASAP7_75t_L
# Target slew of a part in ps (the SDC's unit), below the limit of 320 ps for the
# detours that remain
set repeater_target 150.0

proc repeater_violations {} {
  set file $::env(REPORTS_DIR)/5_5_eco_slew_before.rpt
  sta::redirect_file_begin $file
  report_check_types -max_slew -violators -digits 4
  sta::redirect_file_end
  set worst {}
  set channel [open $file]
  set unread 0
  while {[gets $channel line] >= 0} {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
      incr unread
      continue
    }
    if {![dict exists $worst $pin] || [dict get $worst $pin] < $slew} {
      dict set worst $pin $slew
    }
  }
  close $channel
  if {$unread > 0} {
    error "ECO repeaters: $unread violation lines of $file not read"
  }
  return $worst
}

set block [ord::get_db_block]
set violations [repeater_violations]
puts "ECO repeaters: [dict size $violations] pins over the slew limit on the extracted routes"

# Violating loads by net
set by_net {}
set skipped 0
dict for {pin slew} $violations {
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    incr skipped
    continue
  }
  set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    incr skipped
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    incr skipped
    continue
  }
  dict lappend by_net [$net getName] [list $iterm $slew $pin]
}
puts "ECO repeaters: [dict size $by_net] nets, $skipped pins left out (no driving cell, a clock or an output pin)"

set dbu [$block getDbUnitsPerMicron]
set repeaters 0
set failed 0
set parts_histogram {}
dict for {net_name loads} $by_net {
  set net [$block findNet $net_name]
  lassign [[$net getFirstOutput] getAvgXY] ok dx dy
  set worst 0.0
  set lx 0.0
  set ly 0.0
  set load_iterms {}
  set load_pins {}
  foreach load $loads {
    lassign $load iterm slew pin
    lappend load_pins $pin
    set worst [expr {max($worst, $slew)}]
    lassign [$iterm getAvgXY] ok x y
    set lx [expr {$lx + $x}]
    set ly [expr {$ly + $y}]
    lappend load_iterms $iterm
  }
  set lx [expr {$lx / [llength $loads]}]
  set ly [expr {$ly / [llength $loads]}]
  set parts [expr {min(5, max(2, int(ceil(sqrt($worst / $repeater_target)))))}]
  dict incr parts_histogram $parts
  # From the loads' end back to the driver: each new repeater drives the last one
  if {[catch {set targets [lmap pin $load_pins {get_pins $pin}]} message]} {
    puts "ECO repeaters: pins of $net_name not found: $message"
    incr failed
    continue
  }
  for {set index [expr {$parts - 1}]} {$index >= 1} {incr index -1} {
    set x [expr {($dx + ($lx - $dx) * $index / $parts) / double($dbu)}]
    set y [expr {($dy + ($ly - $dy) * $index / $parts) / double($dbu)}]
    set feed [get_nets -of_objects [lindex $targets 0]]
    if {[catch {insert_buffer -buffer_cell $repeater_master -net $feed -load_pins $targets \
                  -location [list $x $y] -buffer_name eco_repeater_[expr {$repeaters + 1}] \
                  -net_name eco_repeater_net_[expr {$repeaters + 1}]} message]} {
      puts "ECO repeaters: no repeater on [get_full_name $feed]: $message"
      incr failed
      break
    }
    # The new repeater drives the targets now
    set driver [[[lindex $load_iterms 0] getNet] getFirstOutput]
    set repeater [$driver getInst]
    set load_iterms [list [$repeater findITerm A]]
    set targets [list [get_pins "[$repeater getName]/A"]]
    incr repeaters
    if {$repeaters == 1} {
      puts "ECO repeaters: first repeater [$repeater getName] at [$repeater getLocation] (dbu), asked for $x $y um"
    }
  }
}
puts "ECO repeaters: $repeaters repeaters ($repeater_master) on [dict size $by_net] nets; parts per net [lsort -integer -stride 2 $parts_histogram]; $failed nets failed"
if {$failed > [dict size $by_net] / 20} {
  error "ECO repeaters: $failed of [dict size $by_net] nets took no repeater"
}
