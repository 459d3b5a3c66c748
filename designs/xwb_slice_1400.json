{
  "top": "xwb_slice",
  "files": [
    "rtl/xwb_pkg.sv",
    "rtl/xwb_bank_access.sv",
    "rtl/xwb_bank_ram.sv",
    "rtl/xwb_cipher.sv",
    "rtl/xwb_cipher_stage.sv",
    "rtl/xwb_clock_gate.sv",
    "rtl/xwb_gf_double.sv",
    "rtl/xwb_ingress_write.sv",
    "rtl/xwb_issue.sv",
    "rtl/xwb_key_ram.sv",
    "rtl/xwb_lea_key_step.sv",
    "rtl/xwb_lea_round.sv",
    "rtl/xwb_out_fifo.sv",
    "rtl/xwb_serializer.sv",
    "rtl/xwb_slice.sv",
    "rtl/xwb_slot_table.sv",
    "rtl/xwb_tweak_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7142,
      "target_ns": 0.7142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xwb_tb",
    "files": [
      "rtl/grade/xwb_grade_1400.sv",
      "rtl/xwb_ahb_regs.sv",
      "rtl/xwb_branch.sv",
      "rtl/xwb_bus_pipeline.sv",
      "rtl/xwb_clock_mux.sv",
      "rtl/xwb_counter_cdc.sv",
      "rtl/xwb_dispatch.sv",
      "rtl/xwb_ingress_queue.sv",
      "rtl/xwb_key_cdc.sv",
      "rtl/xwb_scan_enable.sv",
      "rtl/xwb_scan_phase.sv",
      "rtl/xwb_slice_check.sv",
      "rtl/xwb_sync.sv",
      "rtl/xwb_top.sv",
      "rtl/xwb_trunk.sv",
      "tb/xwb_tb_pkg.sv",
      "tb/xwb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=single_channel",
      "+test=latency",
      "+test=rewrite",
      "+test=rewrite_last",
      "+test=keys",
      "+test=malformed",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=core_reset_command",
      "+test=both_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/xwb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/xwb_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
