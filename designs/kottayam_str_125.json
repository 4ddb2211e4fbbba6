{
  "top": "kottayam_str_125",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/input_stage.sv",
    "rtl/config_decoder.sv",
    "rtl/fifo_control.sv",
    "rtl/fifo_bank.sv",
    "rtl/read_mux.sv",
    "rtl/nco.sv",
    "rtl/interpolator.sv",
    "rtl/gardner_detector.sv",
    "rtl/loop_filter.sv",
    "rtl/coefficient_store.sv",
    "rtl/context_store.sv",
    "rtl/scheduler.sv",
    "rtl/burst_processor.sv",
    "rtl/output_stage.sv",
    "rtl/tap_controller.sv",
    "rtl/mbist_controller.sv",
    "rtl/kottayam_str.sv",
    "rtl/kottayam_str_125.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kottayam_str_tb",
    "files": [
      "model/str_model_pkg.sv",
      "tb/str_stimulus_pkg.sv",
      "tb/kottayam_str_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=bist",
      "+test=resets,snapshot,rowresets",
      "+test=stall",
      "+test=overflow,slowwave",
      "+test=config,lastwords,rowstream,rowmix,rowage,rowstall,rowmeet",
      "+test=single,wave",
      "+test=minstep,scatter",
      "+test=mixed,contract16,contract12,contract8,fastshare",
      "+test=random +seed=1"
    ],
    "defines": {
      "STR_125": "1"
    }
  },
  "spec": "doc/interface.rst",
  "model": "model/str_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/kottayam_str_125.settings",
    "sdc": [
      "constraints/kottayam_str.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst",
      "doc/design_review.rst"
    ]
  }
}
