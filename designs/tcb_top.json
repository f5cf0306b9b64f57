{
  "top": "tcb_top",
  "files": [
    "rtl/lib/tcb_clock_gate.sv",
    "rtl/lib/tcb_regfile_64x64.sv",
    "rtl/lib/tcb_reset_sync.sv",
    "rtl/lib/tcb_sram_256x128.sv",
    "rtl/lib/tcb_sram_256x256.sv",
    "rtl/lib/tcb_sram_256x64.sv",
    "rtl/lib/tcb_sync.sv",
    "rtl/tile/tcb_tile.sv",
    "rtl/tile/tile_beat_delay.sv",
    "rtl/tile/tile_carrier_nco.sv",
    "rtl/tile/tile_code_nco.sv",
    "rtl/tile/tile_context.sv",
    "rtl/tile/tile_control.sv",
    "rtl/tile/tile_correlator.sv",
    "rtl/tile/tile_replica.sv",
    "rtl/tile/tile_result.sv",
    "rtl/tile/tile_subcarrier_nco.sv",
    "rtl/tile/tile_wipeoff.sv",
    "rtl/top/tcb_top_pkg.sv",
    "rtl/top/tcb_accumulator.sv",
    "rtl/top/tcb_accumulator_add.sv",
    "rtl/top/tcb_apb.sv",
    "rtl/top/tcb_broadcast.sv",
    "rtl/top/tcb_code_fetch.sv",
    "rtl/top/tcb_ingest.sv",
    "rtl/top/tcb_regs.sv",
    "rtl/top/tcb_result_stream.sv",
    "rtl/top/tcb_sched_return.sv",
    "rtl/top/tcb_sched_slot_bits.sv",
    "rtl/top/tcb_scheduler.sv",
    "rtl/top/tcb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcb_top_tb",
    "files": [
      "tb/top/tcb_top_tb_pkg.sv",
      "tb/top/tcb_top_tb_source.sv",
      "tb/top/tcb_top_tb_sink.sv",
      "tb/top/tcb_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "timescale": "1ns/1ps",
    "seconds": 14,
    "plusargs": [
      "+test=full +pclk_ns=5",
      "+test=quarter +pclk_ns=5",
      "+test=idle +pclk_ns=5",
      "+test=saturated +pclk_ns=1.25",
      "+test=backlog +pclk_ns=1.25",
      "+test=single +pclk_ns=1.25",
      "+test=resets +pclk_ns=5",
      "+test=overrun +pclk_ns=1.25",
      "+test=restart +pclk_ns=1.25",
      "+test=start +pclk_ns=1.25",
      "+test=contention +pclk_ns=1.25",
      "+test=redisable +pclk_ns=1.25"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tcb_model.py",
  "macros": [
    "tcb_tile",
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tcb_top/config.mk",
    "sdc": [
      "constraints/tcb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
