# Correlator bank top constraints shared by both modes; the mode file sets clk_period first

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock
create_clock -name pclk -period 5000.0 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM and register file macros have only a typical view, so their own
# delays and checks get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Clock crossings
# clk and pclk are asynchronous. Every crossing ends in a two-flop synchronizer or
# carries data that a synchronized handshake holds stable, so the transfer is
# bounded to one clk period and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Resets
# rst_n and presetn are asynchronous and enter through reset synchronizers in
# each domain, so they are bounded like the crossings and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Sample stream, west edge
set_input_delay {*}$core -max 355 [get_ports {s_axis_tdata* s_axis_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tdata* s_axis_tvalid}]
set_output_delay {*}$core -max 355 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# Result stream, east edge
set_input_delay {*}$core -max 445 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 445 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# APB, north edge
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* pstrb* pprot*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb -max 2250 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2250 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports, at half the period
# Chains 0 to 6 shift on clk and chain 7 on pclk. scan_en reaches flops and clock
# gates of both domains, so it is timed against each clock.
set scan_budget [expr {0.5 * $clk_period}]
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$apb -max $scan_budget -add_delay [get_ports {scan_en scan_in[7]}]
set_input_delay {*}$apb -min 0 -add_delay [get_ports {scan_en scan_in[7]}]
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$apb -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]
