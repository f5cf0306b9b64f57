# Tile pins by edge

# The chains enter on the west edge and leave on the east edge at the same
# heights, so that a row of tiles links up across its channels in straight
# wires. Broadcast, clock, reset and scan sit in the middle of the south edge,
# which the top turns to face the shared channel.
source $::env(TCB_ROOT)/flow/common/edge_pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# Chains, west in and east out
# All chain pins are on M4. The top mirrors row 0, and no placement of a
# mirrored tile puts M4 and M6 pins on the top's tracks at once. Context bits
# are spread among the record bits, since the context stage has logic behind
# it and crowded the edge where its pins stood together.
set context_bits [llength [get_ports ctx_in*]]
set record_bits [llength [get_ports res_in*]]
set margin 1.0
foreach side {west east} direction {in out} {
  set order {}
  set record 0
  for {set bit 0} {$bit < $context_bits} {incr bit} {
    lappend order "ctx_${direction}\[$bit\]"
    set until [expr {($bit + 1) * $record_bits / $context_bits}]
    for {} {$record < $until} {incr record} {
      lappend order "res_${direction}\[$record\]"
    }
  }
  place_edge_pins $order $side {M4} $margin [expr {$height - $margin}]
}

# Broadcast, clock, reset and scan, south; clk in the middle
set south [concat [lreverse [bus_bits scan_in 4]] scan_en [lreverse [bus_bits bc_data 32]] \
  bc_valid bc_start clk bc_ctx_shift bc_res_shift rst_n [lreverse [bus_bits scan_out 4]]]
set spacing 0.576
set start [expr {$width / 2 - $spacing * [lsearch $south clk]}]
place_edge_pins $south south {M5} $start [expr {$start + $spacing * ([llength $south] - 1)}]
