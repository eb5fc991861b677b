{
  "top": "symbol_aligner",
  "files": [
    "build/broadcast/src/rtl/lib/clock_gate.sv",
    "build/broadcast/src/rtl/lib/reset_sync.sv",
    "build/broadcast/src/rtl/lib/sram_256x32.sv",
    "build/broadcast/src/rtl/lib/sram_256x64.sv",
    "build/broadcast/src/rtl/lib/sram_64x64.sv",
    "build/broadcast/src/rtl/lib/sync_2ff.sv",
    "build/broadcast/src/rtl/part/bank_access.sv",
    "build/broadcast/src/rtl/part/bank_pair.sv",
    "build/broadcast/src/rtl/part/chain_node.sv",
    "build/broadcast/src/rtl/part/complex_mult.sv",
    "build/broadcast/src/rtl/part/delay_regs.sv",
    "build/broadcast/src/rtl/part/error_accum.sv",
    "build/broadcast/src/rtl/part/lms_update.sv",
    "build/broadcast/src/rtl/part/part_input.sv",
    "build/broadcast/src/rtl/part/part_regs.sv",
    "build/broadcast/src/rtl/part/pilot_capture.sv",
    "build/broadcast/src/rtl/part/pipe_control.sv",
    "build/broadcast/src/rtl/part/ref_words.sv",
    "build/broadcast/src/rtl/part/rotation_gen.sv",
    "build/broadcast/src/rtl/part/sine_table.sv",
    "build/broadcast/src/rtl/part/tone_partition.sv",
    "build/broadcast/src/rtl/top/chain_master.sv",
    "build/broadcast/src/rtl/top/nco_crossing.sv",
    "build/broadcast/src/rtl/top/pilot_loop.sv",
    "build/broadcast/src/rtl/top/reg_bridge.sv",
    "build/broadcast/src/rtl/top/ring_node.sv",
    "build/broadcast/src/rtl/top/superframe_counter.sv",
    "build/broadcast/src/rtl/top/symbol_aligner.sv",
    "build/broadcast/src/rtl/top/tone_position.sv",
    "build/broadcast/src/rtl/top/tone_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.0765,
      "target_ns": 7.0765
    },
    {
      "port": "clk_ring",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "clk_afe",
      "period_ns": 28.3,
      "target_ns": 28.3
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_afe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "symbol_aligner_tb",
    "files": [
      "build/broadcast/src/tb/aligner_tb_pkg.sv",
      "build/broadcast/src/tb/symbol_aligner_tb.sv"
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
      "+test=sync_init",
      "+test=short_gap",
      "+test=short_gap_sweep",
      "+test=short_gap_cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/broadcast/src/model/aligner_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "tone_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/symbol_aligner/config.mk",
    "sdc": [
      "constraints/symbol_aligner.func.sdc"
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
