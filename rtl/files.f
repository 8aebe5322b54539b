rtl/common/clock_gate.v
rtl/common/clock_mux.v
rtl/common/reset_synchronizer.v
rtl/common/level_synchronizer.v
rtl/common/sram_2p_128x64.v
rtl/common/sram_1p_256x64.v
rtl/lane/lane_capture.v
rtl/lane/lane_butterfly.v
rtl/lane/lane_postpass.v
rtl/lane/lane_transform.v
rtl/lane/lane_cordic.v
rtl/lane/lane_loop_filter.v
rtl/lane/skew_lane.v
rtl/top/clock_generator.v
rtl/top/axi_register_port.v
rtl/top/register_file.v
rtl/top/block_timer.v
rtl/top/spectrum_accumulator.v
rtl/top/tapset_lookup.v
rtl/top/combiner.v
rtl/top/state_recovery.v
rtl/top/skew_tracker.v
