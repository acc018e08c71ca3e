{
  "top": "soapberry",
  "files": [
    "rtl/soap_clock_gate.sv",
    "rtl/soap_sync.sv",
    "rtl/soap_reset_sync.sv",
    "rtl/soap_reset_clocked.sv",
    "rtl/soap_sram_sp.sv",
    "rtl/soap_sram_tp.sv",
    "rtl/soap_mac_lane.sv",
    "rtl/soap_forward.sv",
    "rtl/soap_regfile.sv",
    "rtl/soap_fetch.sv",
    "rtl/soap_decode.sv",
    "rtl/soap_agu.sv",
    "rtl/soap_dmem.sv",
    "rtl/soap_pmem.sv",
    "rtl/soap_stream_in.sv",
    "rtl/soap_stream_out.sv",
    "rtl/soap_control.sv",
    "rtl/soapberry.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "fe_clk",
      "period_ns": 10.172,
      "target_ns": 10.172
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "soapberry_tb",
    "files": [
      "tb/soap_model.sv",
      "tb/soapberry_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=streams +seed=3 +then=burst_wait",
      "+test=reset_core +seed=4",
      "+test=reset_fe +seed=5",
      "+test=reset_min +seed=6",
      "+test=collide",
      "+test=blocked_halt +then=loops",
      "+test=hazards +then=rewrite_fir",
      "+test=modulo +then=rewrite_loop",
      "+test=halt_cause +seed=7 +then=errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/soap_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fir_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
