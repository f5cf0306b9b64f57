# Top clock tree, after the builder

# SRAM clock pins onto the register tree
# Each pin joins the output net of the nearest leaf buffer that clocks flops, so
# that the macro takes the latency of the registers that talk to it. The leaf
# must hang on buffers alone back to the clock port, since a leaf behind a clock
# gate would stop the macro whenever that gate is off.
set block [ord::get_db_block]

proc ungated_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf* [$inst getName]]} {
      return 0
    }
    set input {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq {} || $input eq "NULL"} {
      return 0
    }
    set net $input
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf* [$inst getName]]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set flops 0
  foreach sink [$net getITerms] {
    if {[[[$sink getInst] getMaster] isSequential]} {
      incr flops
    }
  }
  if {$flops > 0 && [ungated_net $net]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net]
  }
}
if {[llength $leaves] == 0} {
  error "no leaf clock buffer with flops found for the memory clock pins"
}

foreach entry $::memory_clock_pins {
  lassign $entry inst name
  set pin [$inst findITerm $name]
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  $pin connect $best
  puts "[$inst getName] $name on [$best getName], [expr {$best_distance / 1000.0}] um from its buffer"
}

source $::env(TCB_ROOT)/flow/common/cts_post.tcl
