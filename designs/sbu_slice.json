{
  "top": "sbu_slice",
  "files": [
    "rtl/sbu_pkg.sv",
    "rtl/sbu_clock_gate.sv",
    "rtl/sbu_ecc_correct.sv",
    "rtl/sbu_ecc_encode.sv",
    "rtl/sbu_fifo.sv",
    "rtl/sbu_pending_table.sv",
    "rtl/sbu_ram_64x256.sv",
    "rtl/sbu_ready_queue.sv",
    "rtl/sbu_request_builder.sv",
    "rtl/sbu_rf_64x64.sv",
    "rtl/sbu_slice_bist.sv",
    "rtl/sbu_slice_input.sv",
    "rtl/sbu_snoop_wait.sv",
    "rtl/sbu_write_buffer.sv",
    "rtl/sbu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sbu_tb",
    "files": [
      "rtl/sbu_apb_bridge.sv",
      "rtl/sbu_bias_table.sv",
      "rtl/sbu_channel_queue.sv",
      "rtl/sbu_completion_router.sv",
      "rtl/sbu_dispatch.sv",
      "rtl/sbu_egress_arbiter.sv",
      "rtl/sbu_flip_engine.sv",
      "rtl/sbu_h2d_merge.sv",
      "rtl/sbu_ingress.sv",
      "rtl/sbu_link_out.sv",
      "rtl/sbu_mbist_ctrl.sv",
      "rtl/sbu_ram_256x64.sv",
      "rtl/sbu_regs.sv",
      "rtl/sbu_reset_sync.sv",
      "rtl/sbu_round_robin.sv",
      "rtl/sbu_snoop_merge.sv",
      "rtl/sbu_sync.sv",
      "rtl/sbu_top.sv",
      "tb/sbu_tb_random.sv",
      "tb/sbu_ref_model.sv",
      "tb/sbu_scoreboard.sv",
      "tb/sbu_tb_link.sv",
      "tb/sbu_tb_coherence.sv",
      "tb/sbu_tb_mesh.sv",
      "tb/sbu_tb_apb.sv",
      "tb/sbu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=latency",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_slice_2.u_table.u_table_hi.u_macro",
      "+test=mbist_fault +sram_fault=u_bias_table.g_macro[5].u_ram.u_macro",
      "+test=ordering",
      "+test=flip",
      "+test=ecc",
      "+test=resets",
      "+test=apb",
      "+test=stress +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/sbu_ref_model.sv",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": [
        "tb/models/fakeram7_64x256.sv"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "tb/models/fakeregfile_64x64.sv"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/models/fakeram_256x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sbu_slice_func.sdc",
      "constraints/sbu_slice_shift.sdc",
      "constraints/sbu_slice_mbist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
