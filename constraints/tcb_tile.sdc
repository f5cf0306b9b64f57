# Correlator tile constraints shared by both modes; the mode file sets clk_period first

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Loads
# Every output drives a port register of the next tile or of the top across a
# channel of at most 12 um. The timing views are written from this file alone,
# without the mode files' driving cell, because the view would count that
# cell's delay into every arc.
set_load 3.0 [all_outputs]

# Port budgets
# Every tile input and output is registered inside the tile. Broadcast, reset and
# scan come across the die from the top, so 70% of the period is left outside and
# 30% (267 ps at 1.125 GHz) inside. A chain link joins the port registers of two
# tiles across a channel of at most 12 um, so each tile takes 40% of the period
# (356 ps) and the channel keeps the rest.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside [expr {0.7 * $clk_period}]
set chain_outside [expr {0.6 * $clk_period}]

# Every tile input is driven straight from a register, in the top or in the
# neighbouring tile, so the earliest change is that register's clock-to-output:
# 28.8 ps for the fastest SDFH at FF. 25 ps is taken. Hold across the tile
# boundary is checked again by the flat timing of the bank.
set earliest 25

# Broadcast and reset from the top's register tree
set_input_delay {*}$core -max $outside [get_ports {bc_* rst_n}]
set_input_delay {*}$core -min $earliest [get_ports {bc_* rst_n}]

# Context and record chains
set_input_delay {*}$core -max $chain_outside [get_ports {ctx_in* res_in*}]
set_input_delay {*}$core -min $earliest [get_ports {ctx_in* res_in*}]
set_output_delay {*}$core -max $chain_outside [get_ports {ctx_out* res_out*}]
set_output_delay {*}$core -min 0 [get_ports {ctx_out* res_out*}]

# Scan chains through the row of tiles
set_input_delay {*}$core -max $outside [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min $earliest [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
