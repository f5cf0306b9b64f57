# Correlator tile, a hardened partition of the bank
include = "signoff/tcb_tile.limits.toml"
design = "designs/tcb_tile.json"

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

# Scan flops and their stitching come from the flow, after synthesis.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the flow"
