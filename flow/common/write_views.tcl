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
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
