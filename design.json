{
  "top": "llc_slice",
  "files": [
    "rtl/common/llc_pkg.sv",
    "rtl/common/llc_clock_gate.sv",
    "rtl/common/llc_sram_data.sv",
    "rtl/common/llc_sram_row.sv",
    "rtl/common/llc_reset_sync.sv",
    "rtl/common/llc_sync.sv",
    "rtl/bank/llc_alloc_decide.sv",
    "rtl/bank/llc_allocator.sv",
    "rtl/bank/llc_bank.sv",
    "rtl/bank/llc_bank_events.sv",
    "rtl/bank/llc_bank_init.sv",
    "rtl/bank/llc_bist_inputs.sv",
    "rtl/bank/llc_compress_pack.sv",
    "rtl/bank/llc_compress_select.sv",
    "rtl/bank/llc_decompress_add.sv",
    "rtl/bank/llc_decompress_expand.sv",
    "rtl/bank/llc_free_run.sv",
    "rtl/bank/llc_macro_inputs.sv",
    "rtl/bank/llc_read_pipeline.sv",
    "rtl/bank/llc_request_queue.sv",
    "rtl/bank/llc_response_queue.sv",
    "rtl/bank/llc_rotate_to_line.sv",
    "rtl/bank/llc_rotate_to_macro.sv",
    "rtl/bank/llc_row_copy.sv",
    "rtl/bank/llc_row_write.sv",
    "rtl/bank/llc_segment_mask.sv",
    "rtl/bank/llc_segment_rows.sv",
    "rtl/bank/llc_slot_scheduler.sv",
    "rtl/bank/llc_tag_lookup.sv",
    "rtl/bank/llc_write_buffer.sv",
    "rtl/bank/llc_write_pipeline.sv",
    "rtl/slice/llc_apb_regs.sv",
    "rtl/slice/llc_clk_registers.sv",
    "rtl/slice/llc_config_copy.sv",
    "rtl/slice/llc_error_entry.sv",
    "rtl/slice/llc_mbist_glue.sv",
    "rtl/slice/llc_mbist_sequencer.sv",
    "rtl/slice/llc_request_steer.sv",
    "rtl/slice/llc_reset_ctrl.sv",
    "rtl/slice/llc_response_merge_stage.sv",
    "rtl/slice/llc_response_xbar.sv",
    "rtl/slice/llc_slice.sv",
    "rtl/slice/llc_tap.sv",
    "rtl/slice/llc_test_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "tck",
      "period_ns": 40,
      "target_ns": 40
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llc_slice_tb",
    "files": [
      "tb/llc_pins_pkg.sv",
      "tb/llc_ref_pkg.sv",
      "tb/llc_bench_pkg.sv",
      "tb/llc_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault=u_bank_3.u_data_5 +mbist_expect=35",
      "+test=random +seed=1",
      "+test=hazards",
      "+test=writes",
      "+test=evict",
      "+test=errors",
      "+test=resets",
      "+test=crossings",
      "+test=mbist_traffic +mbist_fault=u_bank_1.u_tag +mbist_fault_bit=3 +mbist_expect=18",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/llc_ref_pkg.sv",
  "macros": [
    "llc_bank",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/settings.tcl",
    "sdc": [
      "constraints/slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
