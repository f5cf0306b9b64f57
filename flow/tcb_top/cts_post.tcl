# Top clock tree, after the builder
source $::env(TCB_ROOT)/flow/tcb_top/clock_balance.tcl
source $::env(TCB_ROOT)/flow/tcb_top/memory_clocks.tcl
source $::env(TCB_ROOT)/flow/tcb_top/scan_reorder.tcl

# Timing repair against the built tree
# As at the tile, with one more bound: the crossing limit between clk and pclk
# would also catch scan_en, so its setup gets the shift period outright.
set ::clock_tree_built 1
read_sdc $::env(TCB_SDC)
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
estimate_parasitics -placement

# Slew and capacitance once more, after the gate copies, the tree and the scan
# reorder. On the third routed top sign-off found 1,208 slew pins (runs/14), the
# worst on nets made after placement's repair: scan-in links of the reordered
# chains, the scan enables of the clock-gate copies, and nets into the accumulator
# 1.2 to 2.0 ns. Repair on the global routes went through 30,000 of 86,307 nets in
# 35 minutes (runs/13), so it runs here on the placement estimate, with 20% of
# margin for the routes' detours.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
repair_design_helper
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
