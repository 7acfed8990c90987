{
  "top": "cre_top",
  "files": [
    "rtl/common/cre_pkg.sv",
    "rtl/common/cre_clock_gate.sv",
    "rtl/common/cre_march.sv",
    "rtl/common/cre_sram_256x64.sv",
    "rtl/channel/cre_keystream.sv",
    "rtl/channel/cre_desc_queue.sv",
    "rtl/channel/cre_ingress.sv",
    "rtl/channel/cre_descrambler.sv",
    "rtl/channel/cre_rotator.sv",
    "rtl/channel/cre_syndrome.sv",
    "rtl/channel/cre_request.sv",
    "rtl/channel/cre_slot_buffer.sv",
    "rtl/channel/cre_outbound.sv",
    "rtl/channel/cre_channel.sv",
    "rtl/common/cre_clamp.sv",
    "rtl/common/cre_sync.sv",
    "rtl/common/cre_register_copy.sv",
    "rtl/common/cre_increment.sv",
    "rtl/common/cre_reset_sync.sv",
    "rtl/common/cre_sram_256x32.sv",
    "rtl/top/cre_stream_fifo.sv",
    "rtl/top/cre_round_robin.sv",
    "rtl/top/cre_toggle_sender.sv",
    "rtl/top/cre_window_ctrl.sv",
    "rtl/top/cre_page_alloc.sv",
    "rtl/top/cre_completion_log.sv",
    "rtl/top/cre_axi_regs.sv",
    "rtl/top/cre_pwrseq.sv",
    "rtl/top/cre_bist_ctrl.sv",
    "rtl/top/cre_inflight_table.sv",
    "rtl/top/cre_bitmap_port.sv",
    "rtl/top/cre_bitmap_walk.sv",
    "rtl/top/cre_desc_channel.sv",
    "rtl/top/cre_outcome.sv",
    "rtl/top/cre_scheduler.sv",
    "rtl/top/cre_xbar_channel.sv",
    "rtl/top/cre_xbar.sv",
    "rtl/top/cre_declink.sv",
    "rtl/top/cre_rotate_accumulate.sv",
    "rtl/top/cre_reencoder.sv",
    "rtl/top/cre_owed_words.sv",
    "rtl/top/cre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_cfg",
      "period_ns": 15.036,
      "target_ns": 15.036
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cre_top_tb",
    "files": [
      "tb/cre_ref_pkg.sv",
      "tb/cre_top_tb_pkg.sv",
      "tb/cre_top_sequencer.sv",
      "tb/cre_top_decoder.sv",
      "tb/cre_top_power.sv",
      "tb/cre_top_axi_master.sv",
      "tb/cre_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset +seed=3",
      "+test=cfg_reset",
      "+test=power_loss",
      "+test=failures",
      "+test=long_clear",
      "+test=bist",
      "+test=bist +sram_fault=g_partition[2].u_channel.u_slot_buffer.u_sram_east:sa0:253:9,g_bitmap[1]:cfin:200:4:199:30 +bist_fail=220",
      "+test=bitmap_race",
      "+test=registers",
      "+test=range_end",
      "+test=replay"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/cre_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "cre_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/cre_top/config.mk",
    "sdc": [
      "constraints/cre_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
