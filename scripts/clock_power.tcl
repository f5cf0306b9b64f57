# Power of the top's clock cells on a placed database, by kind, at SS
# For judging a clock tree before routing: the cells of the tree above the clock
# gates toggle on every cycle whatever the load, so their power on the clock's own
# activity is what they cost when idle. Run in an ORFS session of the top:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=... run RUN_SCRIPT=scripts/clock_power.tcl \
#     CLOCK_POWER_DB=4_1_cts.odb
# Placement estimates, the func constraints of the database's stage, and the flow's
# slow corner (its session has no TT libraries); for comparing trees, not for the
# power reports.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_POWER_DB) 4_cts.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set kinds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clk_* $name]} {
    regsub {_[0-9]+$} $name {} kind
    set kind "$kind [regsub {_ASAP7_75t_} $master {_}]"
  } elseif {[string match clkbuf_* $name] && [string match *clk_region* $name]} {
    set kind "region builder [regsub {_ASAP7_75t_} $master {_}]"
  } else {
    continue
  }
  dict lappend kinds $kind $name
}
if {[dict size $kinds] == 0} {
  puts "CLOCK_POWER ERROR no clock cells found"
  exit 1
}
set report [file join $::env(REPORTS_DIR) clock_power_[pid].rpt]
set all_cells [concat {*}[dict values $kinds]]
set cells [get_cells -quiet {clk_* clkbuf_*clk_region*}]
if {[llength $cells] != [llength $all_cells]} {
  puts "CLOCK_POWER ERROR [llength $cells] cells found by name against [llength $all_cells] in the database"
  exit 1
}
report_power -corner slow -instances $cells -digits 9 > $report
set power {}
set handle [open $report]
set read 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> total name] && [string is double $total]} {
    dict set power $name $total
    incr read
  }
}
close $handle
file delete $report
if {$read != [llength $all_cells]} {
  puts "CLOCK_POWER ERROR $read of [llength $all_cells] cells read from the power report"
  exit 1
}
set sum 0.0
foreach kind [lsort [dict keys $kinds]] {
  set total 0.0
  foreach name [dict get $kinds $kind] {
    set total [expr {$total + [dict get $power $name]}]
  }
  set sum [expr {$sum + $total}]
  puts [format "CLOCK_POWER %-44s %6d cells %9.4f (report units)" $kind [llength [dict get $kinds $kind]] [expr {$total * 1e3}]]
}
puts [format "CLOCK_POWER total %d cells %.4f (report units)" [llength $all_cells] [expr {$sum * 1e3}]]
