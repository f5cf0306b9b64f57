# Instance and net names of the top, mended before the final report
# balance_insert in clock_balance_procs.tcl numbers its delay buffers with the
# value of 'dict incr', which is the whole dictionary ("clk_balance 190"), not the
# count, so the tree and route stages name them "clk_balance_clk_balance 190" and
# "clk_balance_net_clk_balance 190". A name with a space breaks the SPEF and the
# Verilog netlist: the fourth routed top's final report stopped on it (STA-1670,
# runs/15). Here every such name becomes "<stem>_<count>" and "<stem>_net_<count>",
# the names that the procedure was meant to give. Any other name with a space, or
# a new name that is taken already, stops the step.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set block [ord::get_db_block]
set mended 0
foreach kind {inst net} getter {getInsts getNets} finder {findInst findNet} {
  foreach object [$block $getter] {
    set name [$object getName]
    if {[string first " " $name] < 0} {
      continue
    }
    if {[regexp {^(clk_(?:re)?balance)_(net_)?(clk_(?:re)?balance) (\d+)$} $name -> stem net inner count]
        && $stem eq $inner} {
      set new "${stem}_${net}${count}"
    } else {
      error "$kind name with a space that no rule here mends: '$name'"
    }
    if {[$block $finder $new] ne "NULL"} {
      error "$kind name $new, for '$name', is taken"
    }
    $object rename $new
    incr mended
  }
}
puts "Names mended: $mended"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
