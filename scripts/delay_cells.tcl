# Delay and power of candidate clock delay cells, each in a chain of its own kind
# Run with OpenSTA, one corner a session:
#   CORNER=SS sta -no_splash -exit scripts/delay_cells.tcl   (SS, TT or FF)
# Each chain has 20 cells with 1 fF of wire on every net. The delay per cell is
# the chain's delay over 20; at TT the power of cells 6 to 15 of each chain is
# reported with the chain input as a clock, for comparison between cells only
# (the absolute figure depends on the activity model).
set corner $::env(CORNER)
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
set cells {BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL
  BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
foreach vt {SLVT RVT LVT} {
  set libraries [glob -nocomplain $platform/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_*.lib.gz]
  if {[llength $libraries] != 1} {
    puts "DELAY_CELLS ERROR no single INVBUF library for $vt at $corner"
    exit 1
  }
  read_liberty [lindex $libraries 0]
}

# The chains, as a netlist written here
set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] delay_cells_[pid]]
file mkdir $folder
set out [open $folder/chains.v w]
puts $out "module chains(input clk, output \[[expr {[llength $cells] - 1}]:0\] o);"
for {set index 0} {$index < [llength $cells]} {incr index} {
  set previous clk
  for {set stage 0} {$stage < 20} {incr stage} {
    puts $out "  wire n${index}_$stage;"
    puts $out "  [lindex $cells $index] u${index}_$stage (.A($previous), .Y(n${index}_$stage));"
    set previous n${index}_$stage
  }
  puts $out "  assign o\[$index\] = $previous;"
}
puts $out "endmodule"
close $out
read_verilog $folder/chains.v
link_design chains
file delete -force $folder

create_clock -name v -period 0.8889
set_input_delay 0 -clock v [get_ports clk]
set_output_delay 0 -clock v [get_ports o*]
set_input_transition 0.03 [get_ports clk]
set_load 0.001 [get_nets n*]
for {set index 0} {$index < [llength $cells]} {incr index} {
  set path [find_timing_paths -to [get_ports "o\[$index\]"] -path_delay max]
  if {$path eq ""} {
    puts "DELAY_CELLS ERROR no path through chain $index"
    exit 1
  }
  set delay [sta::time_sta_ui [$path data_arrival_time]]
  set slew [get_property [get_pins u${index}_10/Y] slew_max_rise]
  puts [format "DELAY_CELLS %s %s delay %.2f ps per cell, output slew %.1f ps" $corner [lindex $cells $index] \
    [expr {$delay / 20.0}] $slew]
}
if {$corner eq "TT"} {
  create_clock -name c -period 0.8889 [get_ports clk]
  set_propagated_clock [all_clocks]
  set report [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] delay_cells_[pid].rpt]
  set stages {}
  for {set index 0} {$index < [llength $cells]} {incr index} {
    for {set stage 5} {$stage < 15} {incr stage} {
      lappend stages u${index}_$stage
    }
  }
  report_power -instances [get_cells $stages] -digits 8 > $report
  set totals {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+u(\d+)_\d+\s*$} $line -> total index]} {
      dict incr counts $index
      dict set totals $index [expr {([dict exists $totals $index] ? [dict get $totals $index] : 0.0) + $total}]
    }
  }
  close $handle
  file delete $report
  for {set index 0} {$index < [llength $cells]} {incr index} {
    if {![dict exists $counts $index] || [dict get $counts $index] != 10} {
      puts "DELAY_CELLS ERROR power of chain $index not read"
      exit 1
    }
    puts [format "DELAY_CELLS TT %s power %.4g per cell (relative)" [lindex $cells $index] \
      [expr {[dict get $totals $index] / 10.0}]]
  }
}
puts "DELAY_CELLS done $corner"
