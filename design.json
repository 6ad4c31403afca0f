{
  "top": "bia_slice",
  "files": [
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/det_fifo.sv",
    "rtl/unpacker.sv",
    "rtl/multiply_add.sv",
    "rtl/warp_lane.sv",
    "rtl/dist_table.sv",
    "rtl/bank_xbar.sv",
    "rtl/tile_bank.sv",
    "rtl/run_queue.sv",
    "rtl/divide_step.sv",
    "rtl/word_normalizer.sv",
    "rtl/drain.sv",
    "rtl/ring_node.sv",
    "rtl/cfg_regs.sv",
    "rtl/bia_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_det",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_ring",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_det_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bia_slice_tb",
    "files": [
      "tb/bia_frame.sv",
      "tb/bia_scan.sv",
      "tb/bia_random.sv",
      "tb/bia_grid.sv",
      "tb/bia_model.sv",
      "tb/bia_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=det_reset",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=backpressure",
      "+test=equal_origins",
      "+test=edges",
      "+test=word_distance",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bia_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Dynamic Cache Splitting"
    ]
  }
}
