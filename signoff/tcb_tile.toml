# Correlator tile, a hardened partition of the bank
include = "signoff/tcb_tile.limits.toml"
design = "designs/tcb_tile.json"

# Bench run for power: full, quarter or idle, as the top's run of the same name
[vars]
workload = "full"

[files]
synth = "build/flow/tcb_tile/results/asap7/tcb_tile/base/1_2_yosys.v"
odb = "build/flow/tcb_tile/results/asap7/tcb_tile/base/6_final.odb"
gds = "build/flow/tcb_tile/results/asap7/tcb_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcb_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcb_tile_shift.sdc"]

[power]
workload = "test=$workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Scan flops and their stitching come from the flow, after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the flow"

# Port budgets of the tile: its ports are registered inside. The chains leave 60%
# of the period to the channel and the neighbouring tile, and broadcast, reset and
# scan leave 70% to the top.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.025, 0.5333]
output_ns = [0.0, 0.5333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = ["bc_*", "rst_n"]
modes = ["func"]
input_ns = [0.025, 0.6222]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.025, 0.6222]
output_ns = [0.0, 0.6222]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.025, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = ["bc_*", "rst_n"]
modes = ["shift"]
input_ns = [0.025, 3.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.025, 3.5]
output_ns = [0.0, 3.5]
