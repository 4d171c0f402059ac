{
  "top": "holbaek_carrier",
  "files": [
    "build/release_2_1_153/rtl/common/holbaek_pkg.sv",
    "build/release_2_1_153/rtl/common/hb_clock_gate.sv",
    "build/release_2_1_153/rtl/common/hb_reset_sync.sv",
    "build/release_2_1_153/rtl/common/hb_sram_1p_256x64.sv",
    "build/release_2_1_153/rtl/common/hb_sram_2p_256x16.sv",
    "build/release_2_1_153/rtl/common/hb_sram_2p_256x32.sv",
    "build/release_2_1_153/rtl/carrier/car_buffer.sv",
    "build/release_2_1_153/rtl/carrier/car_counters.sv",
    "build/release_2_1_153/rtl/carrier/car_drain.sv",
    "build/release_2_1_153/rtl/carrier/car_frame_size.sv",
    "build/release_2_1_153/rtl/carrier/car_header.sv",
    "build/release_2_1_153/rtl/carrier/car_input.sv",
    "build/release_2_1_153/rtl/carrier/car_packer.sv",
    "build/release_2_1_153/rtl/carrier/car_readback.sv",
    "build/release_2_1_153/rtl/carrier/car_setting.sv",
    "build/release_2_1_153/rtl/carrier/car_store.sv",
    "build/release_2_1_153/rtl/carrier/car_taglog.sv",
    "build/release_2_1_153/rtl/carrier/holbaek_carrier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.51,
      "target_ns": 6.51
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
      "build/release_2_1_153/rtl/common/hb_revision.sv",
      "build/release_2_1_153/rtl/top/holbaek_sch.sv",
      "build/release_2_1_153/rtl/top/sch_bank.sv",
      "build/release_2_1_153/rtl/top/sch_config.sv",
      "build/release_2_1_153/rtl/top/sch_finish.sv",
      "build/release_2_1_153/rtl/top/sch_ingress.sv",
      "build/release_2_1_153/rtl/top/sch_queue.sv",
      "build/release_2_1_153/rtl/top/sch_select.sv",
      "build/release_2_1_153/tb/holbaek_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_carrier0",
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
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/release_2_1.mk",
    "sdc": [
      "constraints/holbaek_carrier_153_func.sdc"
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
