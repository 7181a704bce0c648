{
  "top": "corvallis_bsic",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x16.sv",
    "rtl/config_ring.sv",
    "rtl/power_integrator.sv",
    "rtl/tone_detector.sv",
    "rtl/sample_frontend.sv",
    "rtl/arctan_cordic.sv",
    "rtl/capture_control.sv",
    "rtl/correlator_lane.sv",
    "rtl/correlator.sv",
    "rtl/channel_estimator.sv",
    "rtl/eq_branch_metrics.sv",
    "rtl/acs_array.sv",
    "rtl/sova_exchange.sv",
    "rtl/equalizer.sv",
    "rtl/dec_branch_metrics.sv",
    "rtl/traceback.sv",
    "rtl/decoder.sv",
    "rtl/sb_result.sv",
    "rtl/burst_sequencer.sv",
    "rtl/report_queue.sv",
    "rtl/corvallis_bsic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb",
    "files": ["tb/corvallis_bsic_tb.sv", "tb/corvallis_bsic_checks.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +ready=phases",
      "+test=aligned",
      "+test=core_reset_even,core_reset_odd",
      "+test=ring_reset_even,ring_reset_odd,ring_status,ring_cut,status_age",
      "+test=saturation,marginal,interference,faint,tail_tie",
      "+test=fcch_offsets",
      "+test=levels",
      "+test=closed_loop,correction_drops",
      "+test=turns",
      "+test=expiry,timer_wrap,timer_jumps",
      "+test=queue_full"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/make_cases.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_burst_cycles", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 45.002, Multiplexing and multiple access on the radio path",
      "3GPP TS 45.003, Channel coding",
      "A Software/Hardware Codesign of the MLSE Equalizer for GSM/GPRS (Jeon, Park, Sunwoo and Kim, 2002)"
    ]
  }
}
