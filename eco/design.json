{
  "top": "corvallis_bsic",
  "files": [
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sram_64x64.sv",
    "build/eco1/src/rtl/sram_512x32.sv",
    "build/eco1/src/rtl/sram_256x16.sv",
    "build/eco1/src/rtl/config_ring.sv",
    "build/eco1/src/rtl/power_integrator.sv",
    "build/eco1/src/rtl/tone_detector.sv",
    "build/eco1/src/rtl/sample_frontend.sv",
    "build/eco1/src/rtl/arctan_cordic.sv",
    "build/eco1/src/rtl/capture_control.sv",
    "build/eco1/src/rtl/correlator_lane.sv",
    "build/eco1/src/rtl/correlator.sv",
    "build/eco1/src/rtl/channel_estimator.sv",
    "build/eco1/src/rtl/eq_branch_metrics.sv",
    "build/eco1/src/rtl/acs_array.sv",
    "build/eco1/src/rtl/sova_exchange.sv",
    "build/eco1/src/rtl/equalizer.sv",
    "build/eco1/src/rtl/dec_branch_metrics.sv",
    "build/eco1/src/rtl/traceback.sv",
    "build/eco1/src/rtl/decoder.sv",
    "build/eco1/src/rtl/sb_result.sv",
    "build/eco1/src/rtl/burst_sequencer.sv",
    "build/eco1/src/rtl/report_queue.sv",
    "build/eco1/src/rtl/corvallis_bsic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "build/eco1/src/tb/corvallis_bsic_tb.sv",
      "build/eco1/src/tb/corvallis_bsic_checks.sv",
      "build/eco1/src/tests/bench/search_edge.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=backpressure +ready=phases +cases=build/eco1/src/tests/cases",
      "+test=aligned,search_sweep +cases=build/eco1/src/tests/cases",
      "+test=core_reset_even,core_reset_odd,search_core_reset +cases=build/eco1/src/tests/cases",
      "+test=ring_reset_even,ring_reset_odd,ring_status,ring_cut,status_age,search_ring_reset +cases=build/eco1/src/tests/cases",
      "+test=saturation,marginal,interference,faint,tail_tie +cases=build/eco1/src/tests/cases",
      "+test=fcch_offsets,search_clear +cases=build/eco1/src/tests/cases",
      "+test=levels,search_held +cases=build/eco1/src/tests/cases",
      "+test=closed_loop,search_set,correction_drops +cases=build/eco1/src/tests/cases",
      "+test=turns,search_queued +cases=build/eco1/src/tests/cases",
      "+test=expiry,timer_wrap,timer_jumps +cases=build/eco1/src/tests/cases",
      "+test=queue_full +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "build/eco1/src/doc/specification.rst",
  "model": "build/eco1/src/model/make_cases.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 45.002, Multiplexing and multiple access on the radio path",
      "3GPP TS 45.003, Channel coding",
      "A Software/Hardware Codesign of the MLSE Equalizer for GSM/GPRS (Jeon, Park, Sunwoo and Kim, 2002)"
    ]
  }
}
