# Top pins by edge

# Samples enter on the west edge beside the sample buffer, results leave on the
# east edge beside the result stream, APB is on the north edge above its block,
# and the clock and reset come in at the south-west corner from the PLL. The
# scan pins sit on the south edge under the first tile.
source $::env(TCB_ROOT)/flow/common/edge_pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set spacing 0.576

proc place_pin_row {pins edge layers start} {
  place_edge_pins $pins $edge $layers $start \
    [expr {$start + 0.576 * ([llength $pins] - 1)}]
}

# Sample stream, west, above the register file
place_pin_row [concat [bus_bits s_axis_tdata 32] s_axis_tvalid s_axis_tready] west {M4 M6} 36.0

# Result stream, east, centred
set results [concat m_axis_tready m_axis_tvalid m_axis_tlast [bus_bits m_axis_tdata 64]]
place_pin_row $results east {M4 M6} [expr {($height - $spacing * [llength $results]) / 2}]

# APB, north, over the west column
set apb [concat pclk presetn psel penable pwrite [bus_bits pstrb 4] [bus_bits pprot 3] \
  [bus_bits paddr 16] [bus_bits pwdata 32] pready pslverr [bus_bits prdata 32]]
place_pin_row $apb north {M5} 30.0

# Clock and reset, south-west corner
place_pin_row {clk rst_n} south {M5} 3.0

# Scan, south, under tile 0
place_pin_row [concat scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]] south {M5} 140.0
