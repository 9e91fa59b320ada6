{
  "top": "flint_det",
  "files": [
    "rtl/flint_pkg.sv",
    "rtl/bcjr_pkg.sv",
    "rtl/apr_rx.sv",
    "rtl/apr_store.sv",
    "rtl/bcjr_bwd.sv",
    "rtl/bcjr_core.sv",
    "rtl/bcjr_ctrl.sv",
    "rtl/bcjr_fetch.sv",
    "rtl/bcjr_fwd.sv",
    "rtl/bcjr_llr.sv",
    "rtl/branch_cap.sv",
    "rtl/branch_square.sv",
    "rtl/bwd_store.sv",
    "rtl/chan_est.sv",
    "rtl/clear_flop.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_or.sv",
    "rtl/clock_switch.sv",
    "rtl/booth_sum.sv",
    "rtl/complex_mult.sv",
    "rtl/eq_store.sv",
    "rtl/ext_tx.sv",
    "rtl/fde_apply.sv",
    "rtl/fwd_store.sv",
    "rtl/glitch_free_mux.sv",
    "rtl/load_flop.sv",
    "rtl/min_tree.sv",
    "rtl/recip_divider.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_store.sv",
    "rtl/spec_rx.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/time_rx.sv",
    "rtl/wgt_store.sv",
    "rtl/flint_det.sv",
    "models/fakeram7_128x64.sv",
    "models/fakeram7_256x32.sv",
    "models/fakeram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_wide",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_narrow",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "flint_det_tb",
    "files": [
      "tb/flint_det_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=narrow +case=narrow",
      "+test=pilots_params +case=pilots_params +then=buffers_held +then_test=buffers_held",
      "+test=backpressure +case=pilots_params +seed=3",
      "+test=credits_starved +case=ends_even",
      "+test=apr_late +case=ends_odd",
      "+test=passes_mixed +case=passes_mixed",
      "+test=ends_odd +case=ends_odd +then=no_channel",
      "+test=ends_even +case=ends_even +then=ends_odd +then_test=apr_after_q1",
      "+test=reset_mid +case=workload +then=short",
      "+test=no_pilot +case=no_pilot +then=reserved",
      "+test=rate_switch +case=workload +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/flint_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/platform.tcl",
    "sdc": [
      "constraints/wide.sdc",
      "constraints/narrow.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": 2200
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
