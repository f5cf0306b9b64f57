# Scratch measure of runs/29 (outside the build and CI): the stream port registers'
# clock arrivals against the reference on the tree stage's database with placement
# estimates, by flow/tcb_top/port_arrivals.tcl, as the repair stage measures
# them on the detailed routes. Run with the flow's make: run RUN_SCRIPT=this CORNERS=slow
# (then fast) PORTS_OUT=folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(TCB_ROOT)/flow/tcb_top/route_session.tcl
set ::clock_tree_built 1
read_sdc $::env(TCB_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers {M5 M6 M7}
estimate_parasitics -placement
source $::env(TCB_ROOT)/flow/tcb_top/clock_balance_procs.tcl

set port_arrivals_file $::env(PORTS_OUT)/ports_$::env(CORNERS).txt
source $::env(TCB_ROOT)/flow/tcb_top/port_arrivals.tcl
