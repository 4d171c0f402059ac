{
  "top": "holbaek_sch",
  "files": [
    "rtl/common/holbaek_pkg.sv",
    "rtl/common/hb_clock_gate.sv",
    "rtl/common/hb_reset_sync.sv",
    "rtl/common/hb_sram_1p_256x64.sv",
    "rtl/common/hb_sram_2p_256x16.sv",
    "rtl/common/hb_sram_2p_256x32.sv",
    "rtl/carrier/car_buffer.sv",
    "rtl/carrier/car_counters.sv",
    "rtl/carrier/car_drain.sv",
    "rtl/carrier/car_frame_size.sv",
    "rtl/carrier/car_header.sv",
    "rtl/carrier/car_input.sv",
    "rtl/carrier/car_packer.sv",
    "rtl/carrier/car_readback.sv",
    "rtl/carrier/car_setting.sv",
    "rtl/carrier/car_store.sv",
    "rtl/carrier/car_taglog.sv",
    "rtl/carrier/holbaek_carrier.sv",
    "rtl/top/holbaek_sch.sv",
    "rtl/top/sch_bank.sv",
    "rtl/top/sch_config.sv",
    "rtl/top/sch_finish.sv",
    "rtl/top/sch_ingress.sv",
    "rtl/top/sch_queue.sv",
    "rtl/top/sch_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.44,
      "target_ns": 7.44
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "holbaek_tb",
    "files": [
      "tb/holbaek_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random_ready +seed=1",
      "+test=back_to_back +seed=1",
      "+test=config_change +seed=1",
      "+test=two_carriers +seed=1",
      "+test=sparse +seed=1",
      "+test=taglog +seed=1",
      "+test=bad_inputs +seed=1",
      "+test=reset +seed=1",
      "+test=odd_lengths +seed=1",
      "+test=stalled_carrier +seed=1",
      "+test=full_rate_small +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/holbaek_model.py",
  "macros": [
    "holbaek_carrier",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/holbaek_sch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_words_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
