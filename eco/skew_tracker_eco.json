{
  "top": "skew_tracker",
  "files": [
    "build/skew_tracker_eco/src/rtl/common/clock_gate.v",
    "build/skew_tracker_eco/src/rtl/common/clock_mux.v",
    "build/skew_tracker_eco/src/rtl/common/reset_synchronizer.v",
    "build/skew_tracker_eco/src/rtl/common/sram_2p_128x64.v",
    "build/skew_tracker_eco/src/rtl/common/sram_1p_256x64.v",
    "build/skew_tracker_eco/src/rtl/lane/lane_capture.v",
    "build/skew_tracker_eco/src/rtl/lane/lane_butterfly.v",
    "build/skew_tracker_eco/src/rtl/lane/lane_postpass.v",
    "build/skew_tracker_eco/src/rtl/lane/lane_transform.v",
    "build/skew_tracker_eco/src/rtl/lane/lane_cordic.v",
    "build/skew_tracker_eco/src/rtl/lane/lane_loop_filter.v",
    "build/skew_tracker_eco/src/rtl/lane/skew_lane.v",
    "build/skew_tracker_eco/src/rtl/top/clock_generator.v",
    "build/skew_tracker_eco/src/rtl/top/axi_register_port.v",
    "build/skew_tracker_eco/src/rtl/top/register_file.v",
    "build/skew_tracker_eco/src/rtl/top/block_timer.v",
    "build/skew_tracker_eco/src/rtl/top/spectrum_accumulator.v",
    "build/skew_tracker_eco/src/rtl/top/tapset_lookup.v",
    "build/skew_tracker_eco/src/rtl/top/combiner.v",
    "build/skew_tracker_eco/src/rtl/top/state_recovery.v",
    "build/skew_tracker_eco/src/rtl/top/skew_tracker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6757,
      "target_ns": 0.6757
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skew_tracker_tb",
    "files": [
      "build/skew_tracker_eco/src/tb/skew_tracker_tb.sv"
    ],
    "inc": [
      "build/skew_tracker_eco/src"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=spectrum",
      "+test=loop",
      "+test=dropout",
      "+test=stop",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=tapset",
      "+test=limits",
      "+test=limits +verilator+rand+reset+2 +verilator+seed+3",
      "+test=limits +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/skew_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "skew_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/skew_tracker/config.mk",
    "sdc": [
      "constraints/skew_tracker.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_half_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
