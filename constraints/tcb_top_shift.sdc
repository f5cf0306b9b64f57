# Correlator bank top, scan shift mode with both clocks at 200 MHz
set clk_period 5000.0

source constraints/tcb_top.sdc
