# Timing view for one corner and abstract of a hardened level
# The session loads one corner only: with both, the fast view would take the
# slow clock-to-output and hide hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

set stage [string index $::env(VIEW_SOURCE) 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(TCB_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$stage >= 6 && [file exists $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# The top adds the source latency itself.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Abstract with the upper layers' real shapes
# Fully blocked layers left the top only M7 over the tiles, and its global route
# overflowed by 33,633 in the array. M4 to M6 keep the tile's shapes, each grown by a
# pitch, which leaves about half of M4, nine tenths of M5 and two thirds of M6 to the
# top. Every other layer is blocked whole, as before.
set lef_name $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_factor 1 $lef_name
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set whole [format "RECT 0 0 %.3f %.3f ;" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
set input [open $lef_name r]
set lines [split [read $input] "\n"]
close $input
set output [open $lef_name w]
set in_obs 0
set keep 1
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && $words eq "END"} {
    set in_obs 0
    set keep 1
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set keep [expr {[lindex $words 1] in {M4 M5 M6}}]
    puts $output $line
    if {!$keep} {
      puts $output "     $whole"
    }
    continue
  }
  if {$keep} {
    puts $output $line
  }
}
close $output
