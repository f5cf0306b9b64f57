# Top clock tree, before the builder
source $::env(TCB_ROOT)/flow/common/cts_pre.tcl
source $::env(TCB_ROOT)/flow/tcb_top/gate_clusters.tcl

# SRAM clock pins leave the tree for now
# On one macro tree with the tiles, the builder clocks the SRAMs well before the
# flops around them. They are hung on the register tree once it is built.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name {clk wclk rclk} {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    lappend ::memory_clock_pins [list $inst $name]
    $pin disconnect
  }
}
puts "Disconnected [llength $::memory_clock_pins] memory clock pins"

# Trunk, tile tree and register regions by hand; the builder grows the rest
source $::env(TCB_ROOT)/flow/tcb_top/clock_spine.tcl
