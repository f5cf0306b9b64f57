# Correlator bank top, functional mode
set clk_period 888.9

# Scan off
# scan_en is 0 in functional mode: the scan flops take D and the clock gates follow
# their functional enables.
set_case_analysis 0 [get_ports scan_en]

# The chains carry no functional data while scan_en is 0, so paths through the
# scan ports are not timed in this mode. Shift mode times them.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

source constraints/tcb_top.sdc
