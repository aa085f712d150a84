{
  "top": "ofe_strip",
  "files": [
    "rtl/ofe_bilinear.v",
    "rtl/ofe_clock_gate.v",
    "rtl/ofe_delay.v",
    "rtl/ofe_entry_pool.v",
    "rtl/ofe_frontend.v",
    "rtl/ofe_input_buffer.v",
    "rtl/ofe_kalman.v",
    "rtl/ofe_linebuf.v",
    "rtl/ofe_prevwin.v",
    "rtl/ofe_reduce.v",
    "rtl/ofe_ring.v",
    "rtl/ofe_ring_bank.v",
    "rtl/ofe_scatter.v",
    "rtl/ofe_sf_add.v",
    "rtl/ofe_sf_div.v",
    "rtl/ofe_sf_from_int.v",
    "rtl/ofe_sf_mul.v",
    "rtl/ofe_sf_pack.v",
    "rtl/ofe_sf_to_code.v",
    "rtl/ofe_sf_to_int.v",
    "rtl/ofe_solve.v",
    "rtl/ofe_sram_256x128.v",
    "rtl/ofe_strip_ctrl.v",
    "rtl/ofe_tensor.v",
    "rtl/ofe_var_to_sf.v",
    "rtl/ofe_word_store.v",
    "rtl/ofe_xlink.v",
    "rtl/ofe_strip.v"
  ],
  "inc": [],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/plan.rst",
  "model": "model/ofe_model/frame.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "bench": {
    "top": "ofe_tb",
    "files": [
      "rtl/ofe_clock_mux.v",
      "rtl/ofe_copy_status.v",
      "rtl/ofe_frame_ctrl.v",
      "rtl/ofe_post_merge.v",
      "rtl/ofe_prior_dist.v",
      "rtl/ofe_regs.v",
      "rtl/ofe_reset_ctrl.v",
      "rtl/ofe_row_dist.v",
      "rtl/ofe_rr_arbiter.v",
      "rtl/ofe_scan_hop.v",
      "rtl/ofe_stream_in.v",
      "rtl/ofe_sync.v",
      "rtl/ofe_xrelay.v",
      "rtl/ofe_top.v",
      "tb/ofe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_strip0",
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=occlusion",
      "+test=scatter_word",
      "+test=exchange",
      "+test=downward",
      "+test=edges",
      "+test=strong_edge",
      "+test=vinteger",
      "+test=backpressure"
    ]
  },
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ofe_strip.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  }
}
