{
  "top": "tone_partition",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_256x32.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sram_64x64.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/part/bank_access.sv",
    "rtl/part/bank_pair.sv",
    "rtl/part/chain_node.sv",
    "rtl/part/complex_mult.sv",
    "rtl/part/delay_regs.sv",
    "rtl/part/error_accum.sv",
    "rtl/part/lms_update.sv",
    "rtl/part/part_input.sv",
    "rtl/part/part_regs.sv",
    "rtl/part/pilot_capture.sv",
    "rtl/part/pipe_control.sv",
    "rtl/part/ref_words.sv",
    "rtl/part/rotation_gen.sv",
    "rtl/part/sine_table.sv",
    "rtl/part/tone_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.0765,
      "target_ns": 7.0765
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "symbol_aligner_tb",
    "files": [
      "rtl/top/chain_master.sv",
      "rtl/top/nco_crossing.sv",
      "rtl/top/pilot_loop.sv",
      "rtl/top/reg_bridge.sv",
      "rtl/top/ring_node.sv",
      "rtl/top/superframe_counter.sv",
      "rtl/top/symbol_aligner.sv",
      "rtl/top/tone_position.sv",
      "rtl/top/tone_table.sv",
      "tb/aligner_tb_pkg.sv",
      "tb/symbol_aligner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=window_sums",
      "+test=window_sums_w2",
      "+test=chain",
      "+test=breaks",
      "+test=resets_alone",
      "+test=resets_min",
      "+test=sync_init"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/spec.rst",
  "model": "model/aligner_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tone_partition/config.mk",
    "sdc": [
      "constraints/tone_partition.func.sdc"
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