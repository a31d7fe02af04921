{
  "top": "llc_slice",
  "files": [
    "rtl/llc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/synchronizer.sv",
    "rtl/bank/age_array.sv",
    "rtl/bank/age_update.sv",
    "rtl/bank/bank_mbist.sv",
    "rtl/bank/bank_request.sv",
    "rtl/bank/bank_result.sv",
    "rtl/bank/clear_sweep.sv",
    "rtl/bank/ecc_decode.sv",
    "rtl/bank/ecc_encode.sv",
    "rtl/bank/error_inject.sv",
    "rtl/bank/line_update.sv",
    "rtl/bank/mbist_collar.sv",
    "rtl/bank/oldest_select.sv",
    "rtl/bank/predictor_copy.sv",
    "rtl/bank/sampler.sv",
    "rtl/bank/sampler_match.sv",
    "rtl/bank/sampler_occupancy.sv",
    "rtl/bank/sampler_range.sv",
    "rtl/bank/sampler_thermometer.sv",
    "rtl/bank/sampler_window.sv",
    "rtl/bank/sram_128x64.sv",
    "rtl/bank/sram_256x128.sv",
    "rtl/bank/sram_256x64.sv",
    "rtl/bank/tag_array.sv",
    "rtl/bank/tag_bank.sv",
    "rtl/bank/tag_compare.sv",
    "rtl/bank/tag_lookup.sv",
    "rtl/bank/victim_select.sv",
    "rtl/bank/way_priority.sv",
    "rtl/bank/write_buffer.sv",
    "rtl/top/llc_apb_registers.sv",
    "rtl/top/llc_counters.sv",
    "rtl/top/llc_egress.sv",
    "rtl/top/llc_inflight_queue.sv",
    "rtl/top/llc_ingress.sv",
    "rtl/top/llc_injection.sv",
    "rtl/top/llc_link_stage.sv",
    "rtl/top/llc_mbist_controller.sv",
    "rtl/top/llc_request_bus.sv",
    "rtl/top/llc_slice.sv",
    "rtl/top/llc_tap.sv",
    "rtl/top/llc_training.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llc_tb",
    "files": [
      "tb/macro_fault.sv",
      "tb/apb_master.sv",
      "tb/jtag_master.sv",
      "tb/link_checker.sv",
      "tb/llc_reference.sv",
      "tb/llc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_faults",
      "+test=hazard",
      "+test=sampler",
      "+test=errors",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=reset_tap",
      "+test=optgen",
      "+test=window",
      "+test=ways"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/llc_reference.sv",
  "macros": [
    "tag_bank",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/llc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Back to the Future: Leveraging Belady's Algorithm for Improved Cache Replacement",
      "Classification-Based Cache Replacement Policies"
    ]
  }
}
