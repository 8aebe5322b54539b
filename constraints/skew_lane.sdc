# MODE

# The flow reads this file without SIGNOFF_MODE and gets the functional mode.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
    error "skew_lane.sdc: unknown mode '$mode'"
}

# TEST CONTROL

if {$mode eq "func"} {
    # test_mode is tied low in functional operation, as at the top.
    set_case_analysis 0 [get_ports test_mode]

    # scan_en is held low outside scan shift, so functional paths never pass
    # the scan multiplexers. Its transitions are timed in shift.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # In shift the top holds every root gate open on scan_clk.
    set_case_analysis 1 [get_ports test_mode]

    # scan_en is left free in shift and timed as an input against scan_clk,
    # so this mode covers the chains, the enable's rise and fall at every scan
    # flop, and the capture cycle on scan_clk. With a constant enable no mode
    # would see its tree, and repair would leave the tree's slew to chance.
}

# CLOCKS

# The lane receives its three clocks from its own root gates at the top. Each
# is created on its port with the period and edges of the top's clock, so the
# three are related and every divided rising edge is a clk_core rising edge.
set clock_ports [get_ports {clk_core clk_half clk_quarter}]

if {$mode eq "func"} {
    create_clock -name clk_core -period 675.7 [get_ports clk_core]
    create_clock -name clk_half -period 1351.4 -waveform {0 337.85} \
        [get_ports clk_half]
    create_clock -name clk_quarter -period 2702.8 -waveform {0 337.85} \
        [get_ports clk_quarter]

    set_clock_uncertainty -setup 20 [get_clocks clk_core]
    set_clock_uncertainty -setup 40.5 [get_clocks clk_half]
    set_clock_uncertainty -setup 81 [get_clocks clk_quarter]
    set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_half clk_quarter}]
} else {
    # In shift all three ports carry scan_clk from the top's test multiplexer.
    create_clock -name scan_clk -period 5000 $clock_ports
    set_clock_uncertainty -setup 150 [get_clocks scan_clk]
    set_clock_uncertainty -hold 10 [get_clocks scan_clk]
}

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS

# The flow leaves this line out when it writes the lane's timing views,
# because a driving cell on a clock port is counted into every arc of a view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl

set core_inputs [get_ports {rst_core_n scan_in}]
set core_outputs [get_ports scan_out]
set half_inputs [get_ports {rst_half_n cfg_run cfg_capture cfg_tone_threshold}]
set half_outputs [get_ports {bin_* state_idle}]
set quarter_inputs [get_ports {rst_quarter_n cfg_kp_shift cfg_ki_shift
    cfg_lock_threshold error_* state_load state_load_value}]
set quarter_outputs [get_ports {tone_* interp_* state_saved state_locked}]
set sample_ports [get_ports sample_*]

if {$mode eq "func"} {
    # Samples (south edge). The top's 300 ps input budget plus at most 100 ps
    # for its south strip buffer and the wire to the lane pin.
    set core_outside [at_mean_arrival clk_core]
    set_input_delay {*}$core_outside -max 400 $sample_ports
    set_input_delay {*}$core_outside -min 0 $sample_ports

    # North ports meet registers of the top one channel away. Each path gets
    # half its clock's period on each side of the pin, and the capturing side
    # also pays the setup uncertainty, so an input is delayed by P/2 and an
    # output by P/2 - U:
    #   clk_core     675.7 / 2 = 337.85      337.85 -   20 =  317.85
    #   clk_half    1351.4 / 2 = 675.7       675.7  - 40.5 =  635.2
    #   clk_quarter 2702.8 / 2 = 1351.4      1351.4 -   81 = 1270.4
    # The chain ends take the clk_core figures, since scan_en is low and
    # scan_out follows the last register of its chain.
    set_input_delay {*}$core_outside -max 337.85 $core_inputs
    set_input_delay {*}$core_outside -min 0 $core_inputs
    set_output_delay {*}$core_outside -max 317.85 $core_outputs
    set_output_delay {*}$core_outside -min 0 $core_outputs

    set half_outside [at_mean_arrival clk_half]
    set_input_delay {*}$half_outside -max 675.7 $half_inputs
    set_input_delay {*}$half_outside -min 0 $half_inputs
    set_output_delay {*}$half_outside -max 635.2 $half_outputs
    set_output_delay {*}$half_outside -min 0 $half_outputs

    set quarter_outside [at_mean_arrival clk_quarter]
    set_input_delay {*}$quarter_outside -max 1351.4 $quarter_inputs
    set_input_delay {*}$quarter_outside -min 0 $quarter_inputs
    set_output_delay {*}$quarter_outside -max 1270.4 $quarter_outputs
    set_output_delay {*}$quarter_outside -min 0 $quarter_outputs
} else {
    # In shift every port meets a register of the top on scan_clk, with the
    # same split: 5000 / 2 = 2500 in and 2500 - 150 = 2350 out.
    set scan_outside [at_mean_arrival scan_clk]
    set shift_inputs [concat $sample_ports $core_inputs $half_inputs $quarter_inputs \
        [get_ports scan_en]]
    set shift_outputs [concat $core_outputs $half_outputs $quarter_outputs]
    set_input_delay {*}$scan_outside -max 2500 $shift_inputs
    set_input_delay {*}$scan_outside -min 0 $shift_inputs
    set_output_delay {*}$scan_outside -max 2350 $shift_outputs
    set_output_delay {*}$scan_outside -min 0 $shift_outputs
}
