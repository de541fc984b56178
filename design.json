{
  "top": "bagley_chip",
  "files": [
    "rtl/arc_fetch.v",
    "rtl/bagley_chip.v",
    "rtl/bagley_clock_gate.v",
    "rtl/bagley_clock_invert.v",
    "rtl/bagley_core.v",
    "rtl/bagley_reset_sync.v",
    "rtl/bagley_sram_1024x64.v",
    "rtl/bagley_sram_2p_1024x32.v",
    "rtl/bagley_sram_512x16.v",
    "rtl/bagley_sync.v",
    "rtl/bagley_test_clock_mux.v",
    "rtl/cache_ctrl.v",
    "rtl/datapath.v",
    "rtl/engine_ctrl.v",
    "rtl/insert_unit.v",
    "rtl/mem_capture.v",
    "rtl/mem_port.v",
    "rtl/reg_file.v",
    "rtl/score_port.v",
    "rtl/score_store.v",
    "rtl/score_writer.v",
    "rtl/spi_slave.v",
    "rtl/threshold_unit.v",
    "rtl/token_reader.v",
    "rtl/token_store.v",
    "rtl/wlr_unit.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "CLK_IN",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "RCK",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "SCK",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "SCLK",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "RST_N",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bagley_bench",
    "files": [
      "tb/bagley_memory.v",
      "tb/bagley_score_host.v",
      "tb/bagley_spi_host.v",
      "tb/bagley_tb.v",
      "tests/restart/bagley_bench.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+case=workload +dq_gaps=25 +rck_phase=5",
      "+case=three_arc +dq_gaps=40 +gap_seed=3 +dq_jitter +sck_phase=5",
      "+case=full_bank",
      "+case=alias_bignode +dq_gaps=15 +dq_jitter",
      "+test=records +case=records",
      "+case=long_costs +dq_gaps=50 +gap_seed=7 +dq_jitter +rck_phase=5 +sck_phase=5",
      "+test=reset_rst +case=workload +dq_gaps=25 +dq_jitter +sck_phase=5",
      "+test=reset_engine +case=basic +dq_gaps=30 +rck_phase=5",
      "+test=reset_score +case=basic +sck_phase=15",
      "+test=spi +case=basic +dq_gaps=10 +rck_phase=7.5",
      "+test=score_port +case=basic +sd_jitter +dq_jitter",
      "+test=record_race +case=basic"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bagley_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut30mA",
    "sg13g2_IOPadTriOut30mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/bagley_func.sdc",
      "constraints/bagley_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_arcs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
