# Correlator bank top: twelve hardened tiles, 17 SRAM macros and the top's logic
include = "signoff/tcb_top.limits.toml"
design = "designs/tcb_top.json"
patience = 4

[files]
synth = "build/flow/tcb_top/results/asap7/tcb_top/base/1_2_yosys.v"
odb = "build/flow/tcb_top/results/asap7/tcb_top/base/6_final.odb"
gds = "build/flow/tcb_top/results/asap7/tcb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcb_top_shift.sdc"]

[power]
workload = "test=full"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# The correlator tile, hardened at its own level
[[macro]]
name = "tcb_tile"
lef = "build/flow/tcb_tile/views/tcb_tile.lef"
gds = "build/flow/tcb_tile/results/asap7/tcb_tile/base/6_final.gds"
lib = { slow = "build/flow/tcb_tile/views/tcb_tile_slow.lib", typical = "build/flow/tcb_tile/views/tcb_tile_typical.lib", fast = "build/flow/tcb_tile/views/tcb_tile_fast.lib" }

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The kit's model of this register file has other ports than its LEF.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the flow"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each taken through a two-flop synchronizer in its own domain"

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
optional = true

# Scan ports in functional mode carry no data; the budget follows the result stream's.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4445]
output_ns = [0.0, 0.4445]

# Scan shift at 200 MHz: the functional budgets, and half the period on the scan ports
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "pprot*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
