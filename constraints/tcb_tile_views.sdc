# Correlator tile, for its timing views: functional clock, scan ports timed, no drivers
set clk_period 888.9

source constraints/tcb_tile.sdc
