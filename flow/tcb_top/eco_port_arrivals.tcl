# Clock arrivals of the stream port registers on the detailed routes, at one corner
# Run once for each corner (CORNERS=slow, then CORNERS=fast), each in a session
# with only that corner loaded, on the SPEF of eco_parasitics.tcl. Writes
# 5_4_ports_CORNER.txt: one line per port register (its name, the clock cell that
# drives it and its arrival in ps), the reference arrival of the clock, and the
# delay of one SLVT delay buffer of the tree at this corner, which eco.tcl reads to
# bring the port registers to the reference.
# Arrivals are the middle of the early and the late one, and the reference is the
# mean of that over every register and clock gate clock pin of clk: the port
# budgets of the SDC count from the register nearest to that mean
# (at_mean_arrival), and sign-off's port-skew item holds the port registers to
# within 5% of the period of it. runs/19 balanced the port registers to their own
# mean of late arrivals instead, which put the ingest registers 49.5 ps after the
# reference at SS (sign-off's figure) while the balance predicted 17.6 ps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(TCB_ROOT)/flow/tcb_top/route_session.tcl
read_spef $::env(RESULTS_DIR)/5_3_fillcell.spef
source $::env(TCB_ROOT)/flow/tcb_top/clock_balance_procs.tcl

set port_arrivals_file $::env(RESULTS_DIR)/5_4_ports_$::env(CORNERS).txt
source $::env(TCB_ROOT)/flow/tcb_top/port_arrivals.tcl
