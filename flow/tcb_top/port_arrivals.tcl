# Clock arrivals of the stream port registers against the clock's reference, at
# the one corner loaded, written to $port_arrivals_file: one line per port register
# (its name, the clock cell that drives it and its arrival in ps), the reference
# arrival of the clock, and the delay of one SLVT delay buffer of the tree at this
# corner. Sourced by eco_port_arrivals.tcl on the detailed routes, with
# clock_balance_procs.tcl loaded and the parasitics read.

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "port_arrivals.tcl: one corner a session, got '$corner'"
}

proc mid_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc pin_of {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  error "port_arrivals.tcl: no pin $name on [get_full_name $cell]"
}

# The registers of stream_port_registers (clock_balance_procs.tcl), kept as timing
# objects, since their names hold escaped brackets
set out [open $port_arrivals_file w]
set count 0
set ports [stream_port_registers]
foreach pin [concat \
    [get_fanout -from [get_ports {s_axis_tdata* s_axis_tvalid m_axis_tready}] -endpoints_only -flat] \
    [get_fanin -to [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast s_axis_tready}] -startpoints_only -flat]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {![dict exists $ports $name]} {
    continue
  }
  dict unset ports $name
  set arrival [mid_arrival [pin_of $cell CLK]]
  set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  puts $out [list register $name [$leaf getName] $arrival]
  incr count
}
if {[dict size $ports] > 0} {
  error "port_arrivals.tcl: [dict size $ports] port registers not reached"
}

# Reference: the mean arrival over the clock pins of clk's registers and gates
set sum 0.0
set sinks 0
foreach pin [all_registers -clock clk -clock_pins] {
  if {[get_property $pin lib_pin_name] ne "CLK"} {
    continue
  }
  set sum [expr {$sum + [mid_arrival $pin]}]
  incr sinks
}
if {$sinks < 5000} {
  error "port_arrivals.tcl: $sinks register clock pins of clk"
}
set reference [expr {$sum / $sinks}]
puts $out [list reference $reference $sinks]

# Delay of the tree's delay buffers (BUFx2 SLVT with one clock load), as measured
set delays {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_SL" || ![string match clk_*balance_* [$inst getName]]} {
    continue
  }
  set load [[$inst findITerm Y] getNet]
  if {[llength [$load getITerms]] != 2} {
    continue
  }
  set cell [get_cells [$inst getName]]
  lappend delays [expr {[mid_arrival [pin_of $cell Y]] - [mid_arrival [pin_of $cell A]]}]
  if {[llength $delays] >= 200} {
    break
  }
}
if {[llength $delays] < 20 || $count < 100} {
  error "port_arrivals.tcl: $count port registers and [llength $delays] delay buffers measured"
}
set delays [lsort -real $delays]
set step [lindex $delays [expr {[llength $delays] / 2}]]
puts $out [list step $step]
close $out
puts [format "Port registers at %s: %d; reference %.1f ps over %d clock pins; delay buffer median %.1f ps of %d" \
  $corner $count $reference $sinks $step [llength $delays]]
