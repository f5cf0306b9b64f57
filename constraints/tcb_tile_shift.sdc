# Correlator tile, scan shift mode at 200 MHz
set clk_period 5000.0

source constraints/tcb_tile.sdc

# Drivers
# The top's port registers and broadcast buffers drive the tile's inputs.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
