# Flat timing of the bank at one corner: sta -exit scripts/flat_timing.tcl, run from the
# project root by scripts/flat_timing.py, which sets the FLAT_* variables.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT ERROR $name not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "FLAT ERROR missing $path"
    exit 1
  }
  return $path
}

proc figure {name value} {
  puts [format "FIGURE %s %.2f" $name $value]
}

set corner [need FLAT_CORNER]
set top_netlist [need_file [need FLAT_TOP_NETLIST]]
set tile_netlist [need_file [need FLAT_TILE_NETLIST]]
set sdc [need_file [need FLAT_SDC]]
set liberty [need FLAT_LIBERTY]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set tile_spef [expr {[info exists ::env(FLAT_TILE_SPEF)] ? $::env(FLAT_TILE_SPEF) : ""}]

# Libraries and netlists
foreach file $liberty {
  read_liberty [need_file $file]
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design tcb_top

set tiles {}
foreach cell [get_cells -filter "ref_name == tcb_tile" *] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort -dictionary $tiles]
puts "FLAT tiles [llength $tiles]"
if {[llength $tiles] != 12} {
  puts "FLAT ERROR [llength $tiles] tile instances, not 12"
  exit 1
}

# Parasitics, the tile's once for each instance
if {$top_spef ne ""} {
  read_spef [need_file $top_spef]
  foreach tile $tiles {
    read_spef -path $tile [need_file $tile_spef]
  }
  puts "FLAT parasitics $top_spef, $tile_spef"
} else {
  puts "FLAT parasitics none"
}

# Constraints after the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Slack
foreach {side label} {max setup min hold} {
  figure ${label}_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  figure ${label}_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}

# Clock arrival at each clk register, midway between its early and late arrival
# as the port budgets take it, and its late arrival for the insertion delay
set arrival {}
set late {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early_path eq "NULL" || $late_path eq "NULL"} {
    puts "FLAT ERROR no clock arrival at [get_full_name $pin]"
    exit 1
  }
  set early_ps [sta::time_sta_ui [$early_path arrival]]
  set late_ps [sta::time_sta_ui [$late_path arrival]]
  dict set arrival [get_full_name $pin] [expr {($early_ps + $late_ps) / 2.0}]
  dict set late [get_full_name $pin] $late_ps
}
if {[dict size $arrival] == 0} {
  puts "FLAT ERROR no register on clk"
  exit 1
}

# Insertion delay to the tile flops and skew over the whole block
set tile_mid {}
set tile_late {}
dict for {pin value} $arrival {
  if {[lindex [split $pin /] 0] in $tiles} {
    lappend tile_mid $value
    lappend tile_late [dict get $late $pin]
  }
}
set all_mid [dict values $arrival]
puts "FLAT registers [dict size $arrival] tile_registers [llength $tile_mid]"
figure tile_insertion_max_ps [tcl::mathfunc::max {*}$tile_mid]
figure tile_insertion_late_max_ps [tcl::mathfunc::max {*}$tile_late]
figure block_skew_ps [expr {[tcl::mathfunc::max {*}$all_mid] - [tcl::mathfunc::min {*}$all_mid]}]

# Port registers of clk: capture from the stream inputs, launch to the stream outputs
set port_pins {}
foreach pin [get_fanout -from [get_ports {s_axis_tdata* s_axis_tvalid m_axis_tready}] -endpoints_only -flat] {
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
  set clock_pin "[get_full_name $cell]/CLK"
  if {[dict exists $arrival $clock_pin]} { dict set port_pins $clock_pin 1 }
}
foreach pin [get_fanin -to [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}] -startpoints_only -flat] {
  if {[dict exists $arrival [get_full_name $pin]]} { dict set port_pins [get_full_name $pin] 1 }
}
if {[dict size $port_pins] == 0} {
  puts "FLAT ERROR no clk register on the stream ports"
  exit 1
}
set port_values {}
foreach pin [dict keys $port_pins] { lappend port_values [dict get $arrival $pin] }
set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$port_values]] / [llength $port_values]}]
set spread 0.0
foreach value $port_values {
  set spread [expr {max($spread, abs($value - $mean))}]
}
puts "FLAT port_registers [llength $port_values]"
figure port_mean_ps $mean
figure port_spread_ps $spread
puts "FLAT done $corner"
