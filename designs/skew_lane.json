{
  "top": "skew_lane",
  "files": [
    "rtl/lane/lane_capture.v",
    "rtl/lane/lane_butterfly.v",
    "rtl/lane/lane_postpass.v",
    "rtl/lane/lane_transform.v",
    "rtl/lane/lane_cordic.v",
    "rtl/lane/lane_loop_filter.v",
    "rtl/lane/skew_lane.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.6757, "target_ns": 0.6757},
    {"port": "clk_half", "period_ns": 1.3514, "target_ns": 1.3514},
    {"port": "clk_quarter", "period_ns": 2.7028, "target_ns": 2.7028}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_half_n", "active": "low", "sync": true},
    {"port": "rst_quarter_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "skew_tracker_tb",
    "files": [
      "rtl/common/clock_gate.v",
      "rtl/common/clock_mux.v",
      "rtl/common/reset_synchronizer.v",
      "rtl/common/level_synchronizer.v",
      "rtl/common/sram_2p_128x64.v",
      "rtl/common/sram_1p_256x64.v",
      "rtl/top/clock_generator.v",
      "rtl/top/axi_register_port.v",
      "rtl/top/register_file.v",
      "rtl/top/block_timer.v",
      "rtl/top/spectrum_accumulator.v",
      "rtl/top/tapset_lookup.v",
      "rtl/top/combiner.v",
      "rtl/top/state_recovery.v",
      "rtl/top/skew_tracker.v",
      "tb/skew_tracker_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/skew_lane/config.mk",
    "sdc": ["constraints/skew_lane.sdc"]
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
