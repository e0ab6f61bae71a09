{
  "top": "monviso",
  "files": [
    "rtl/monviso_pkg.sv",
    "rtl/ahb_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/control.sv",
    "rtl/engine_ctrl.sv",
    "rtl/fetch.sv",
    "rtl/lane_adder_tree.sv",
    "rtl/lane_multiply.sv",
    "rtl/lane_preadd.sv",
    "rtl/line_store_access.sv",
    "rtl/monviso.sv",
    "rtl/out_fifo.sv",
    "rtl/recon.sv",
    "rtl/recon_clamp.sv",
    "rtl/recon_dequant.sv",
    "rtl/recon_reader.sv",
    "rtl/recon_transform.sv",
    "rtl/recon_unpack.sv",
    "rtl/reset_sync.sv",
    "rtl/row_select.sv",
    "rtl/seam_store.sv",
    "rtl/sram_fetch_buffer.sv",
    "rtl/sram_line_store.sv",
    "rtl/sram_window_bank.sv",
    "rtl/stencil.sv",
    "rtl/stencil_ctrl.sv",
    "rtl/stencil_engine.sv",
    "rtl/stencil_lane.sv",
    "rtl/stream_out.sv",
    "rtl/sync_bit.sv",
    "rtl/tile_scheduler.sv",
    "rtl/window.sv",
    "rtl/write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "monviso_tb",
    "files": [
      "tb/monviso_reference_pkg.sv",
      "tb/ahb_master.sv",
      "tb/axi_memory.sv",
      "tb/stream_monitor.sv",
      "tb/monviso_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges_w1",
      "+test=edges_w2",
      "+test=edges_w32",
      "+test=backpressure +seed=1",
      "+test=axi_latency +seed=2",
      "+test=slow_memory",
      "+test=reset_engine",
      "+test=reset_ahb",
      "+test=registers",
      "+test=model_case",
      "+test=write_buffer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/monviso_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/monviso_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": 512
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
