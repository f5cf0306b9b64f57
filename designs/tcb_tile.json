{
  "top": "tcb_tile",
  "files": ["rtl/lib/tcb_clock_gate.sv", "rtl/tile/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tcb_tile_tb",
    "files": ["tb/tile/tcb_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile"],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": ["+test=e1", "+test=l1c", "+test=epoch", "+test=nco", "+test=saturate",
                 "+test=invalid", "+test=gaps", "+test=reset", "+test=round",
                 "+test=full", "+test=quarter", "+test=idle"]
  },
  "spec": "doc/plan.rst",
  "model": "model/tcb_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tcb_tile/config.mk", "sdc": ["constraints/tcb_tile_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
