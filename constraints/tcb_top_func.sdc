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

# Record capture
# The last tile of each row holds res_out, and the broadcast holds record_window,
# over the cycle of the row's record_take and the next, and the accumulator
# captures the record at the end of that second cycle. The accumulator asserts
# both in simulation. Only the capture's clock gate enable is a one-cycle path.
# The slot's bank and row are decoded from the same selected record and taken by
# the same gated clock as record_q; the RTL reads them out as read_bank and
# read_row, the names that their registers carry in the netlist.
set record_capture [get_cells {u_accumulator.record_q* u_accumulator.record_word* u_accumulator.record_index* u_accumulator.take_q* u_accumulator.read_bank* u_accumulator.read_row*}]
set record_rows [get_pins {u_tile_3/res_out[*] u_tile_7/res_out[*] u_tile_11/res_out[*]}]
set_multicycle_path 2 -setup -through $record_rows -to $record_capture
set_multicycle_path 1 -hold -through $record_rows -to $record_capture
set_multicycle_path 2 -setup -from [get_cells {u_broadcast.record_window*}] -to $record_capture
set_multicycle_path 1 -hold -from [get_cells {u_broadcast.record_window*}] -to $record_capture
