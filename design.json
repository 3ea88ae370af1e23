{
  "top": "abraxas_aq",
  "files": [
    "rtl/aq_pkg.sv",
    "rtl/abraxas_aq.sv",
    "rtl/aq_ahb_regs.sv",
    "rtl/aq_back.sv",
    "rtl/aq_block_accumulator.sv",
    "rtl/aq_bundle_register.sv",
    "rtl/aq_capture.sv",
    "rtl/aq_clock_gate.sv",
    "rtl/aq_commit_fabric.sv",
    "rtl/aq_compare_exchange.sv",
    "rtl/aq_core_config.sv",
    "rtl/aq_decimator.sv",
    "rtl/aq_decision.sv",
    "rtl/aq_energy_accumulator.sv",
    "rtl/aq_error_flag.sv",
    "rtl/aq_error_report.sv",
    "rtl/aq_filter.sv",
    "rtl/aq_front.sv",
    "rtl/aq_full_operands.sv",
    "rtl/aq_gray_counter.sv",
    "rtl/aq_gray_sync.sv",
    "rtl/aq_gray_to_binary.sv",
    "rtl/aq_half_operands.sv",
    "rtl/aq_half_schedule.sv",
    "rtl/aq_lane_sum.sv",
    "rtl/aq_log2.sv",
    "rtl/aq_merge.sv",
    "rtl/aq_multiplier.sv",
    "rtl/aq_operand.sv",
    "rtl/aq_position_stage.sv",
    "rtl/aq_rank.sv",
    "rtl/aq_result.sv",
    "rtl/aq_row_schedule.sv",
    "rtl/aq_second_difference.sv",
    "rtl/aq_sort4.sv",
    "rtl/aq_sram_128x64.sv",
    "rtl/aq_sram_256x64.sv",
    "rtl/aq_sram_64x256.sv",
    "rtl/aq_stream_counter.sv",
    "rtl/aq_sync.sv",
    "rtl/aq_wake.sv",
    "rtl/aq_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "abraxas_aq_tb",
    "files": [
      "model/aq_model_pkg.sv",
      "tb/aq_bench_pkg.sv",
      "tb/aq_stream_driver.sv",
      "tb/aq_ahb_master.sv",
      "tb/aq_result_checker.sv",
      "tb/aq_ahb_checker.sv",
      "tb/abraxas_aq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=edges +seed=3",
      "+test=midrow +seed=4",
      "+test=commit +seed=5",
      "+test=idle +seed=6",
      "+test=saturation +seed=7",
      "+test=ahb +seed=8",
      "+test=core_reset +seed=9",
      "+test=fabric_reset +seed=10",
      "+test=both_resets +seed=11",
      "+test=texture +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/abraxas_aq_func.sdc"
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
