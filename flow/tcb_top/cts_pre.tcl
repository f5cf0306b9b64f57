# Top clock tree, before the builder
source $::env(TCB_ROOT)/flow/common/cts_pre.tcl

# Clock wiring on M5 to M7
# The trunk routes on M5 to M7 here (route_session.tcl), and most of the tree's
# delay is in the trunk.
set_wire_rc -clock -layers {M5 M6 M7}

source $::env(TCB_ROOT)/flow/tcb_top/gate_clusters.tcl

# Gate strength by the sinks that each gate or copy drives after the split. The
# gates drive their registers without a tree, and on the third routed top 1,191
# clock pins had over 60 ps of slew at TT (runs/14), 480 of them the flag groups'
# generation registers, whose gates the strength rule before the split had left
# weak. An ICGx5 on a copy of 24 registers and about 25 fF of wire gives about
# 75 ps at TT (design review C3), so every gate with more than 12 sinks is an
# ICGx8DC, which gives about 46 ps on that load.
set gates_strengthened 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match ICG* $name] || $name eq "ICGx8DC_ASAP7_75t_R"} {
    continue
  }
  set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
  if {$sinks > 12} {
    $inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
    incr gates_strengthened
  }
}
puts "Clock gates strengthened after the split: $gates_strengthened"

# The accumulator's flag gates take the SLVT cell of their strength. Their enables
# come from the carry registers through the group decode, and at SS the gate's CLK
# comes about 130 ps before the carry register's; the ICGx8DC (RVT) then asks 98.5 ps
# of setup on ENA, and these checks were the only setup misses of runs/20 (-52.3 ps)
# and runs/24 (-42.2 ps before the repair stage). The SLVT ICGx8DC asks 58 to 73 ps
# on the same slews (the kit's SS Liberty), and the SLVT ICGx5 39 to 41 ps.
set flag_gates_slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match ICG*_ASAP7_75t_R $name] || ![string match u_accumulator.g_flags*u_flag_gate.u_icg* [$inst getName]]} {
    continue
  }
  set master [[ord::get_db] findMaster [string map {_ASAP7_75t_R _ASAP7_75t_SL} $name]]
  if {$master eq "NULL"} {
    error "No SLVT twin of $name"
  }
  $inst swapMaster $master
  incr flag_gates_slvt
}
if {$flag_gates_slvt == 0} {
  error "No flag gate found for the SLVT swap"
}
puts "Flag gates on SLVT: $flag_gates_slvt"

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

# Stream port registers, for their matched branches
source $::env(TCB_ROOT)/flow/tcb_top/clock_balance_procs.tcl
set ::port_registers [stream_port_registers]
puts "Stream port registers: [dict size $::port_registers]"

# Trunk, tile tree and register regions by hand; the builder grows the rest
source $::env(TCB_ROOT)/flow/tcb_top/clock_spine.tcl
