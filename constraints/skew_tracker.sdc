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
    error "skew_tracker.sdc: unknown mode '$mode'"
}

# TEST CONTROL

if {$mode eq "func"} {
    # test_mode is tied low in functional operation. This selects clk_core at
    # the test multiplexer and leaves every root gate to its own enable.
    set_case_analysis 0 [get_ports test_mode]

    # scan_en is held low outside scan shift, so functional paths never pass
    # the scan multiplexers. Its transitions are timed in shift against
    # scan_clk, since timing it at 1.48 GHz would only buy a fast enable tree.
    set_case_analysis 0 [get_ports scan_en]

    # scan_clk is stopped in functional operation, and the test multiplexer
    # deselects it. Holding it low keeps the idle port out of the timing graph.
    set_case_analysis 0 [get_ports scan_clk]
} else {
    # In shift the test multiplexer selects scan_clk and test_mode holds every
    # root gate open, so all registers run on scan_clk.
    set_case_analysis 1 [get_ports test_mode]

    # scan_en is left free in shift and timed as an input against scan_clk,
    # so this mode covers the chains, the enable's rise and fall at every scan
    # flop, and the capture cycle on scan_clk. With a constant enable no mode
    # would see its tree, and repair would leave the tree's slew to chance.

    # The test multiplexer deselects clk_core in shift. Holding it low keeps
    # the port out of the timing graph while the tester drives scan_clk.
    set_case_analysis 0 [get_ports clk_core]
}

# CLOCKS

set core_period 675.7

if {$mode eq "func"} {
    create_clock -name clk_core -period $core_period [get_ports clk_core]

    set half_gates [list u_clkgen.u_gate_top_half.u_icg/GCLK]
    set quarter_gates [list u_clkgen.u_gate_top_quarter.u_icg/GCLK]
    for {set lane 0} {$lane < 8} {incr lane} {
        lappend half_gates u_clkgen.u_gate_lane${lane}_half.u_icg/GCLK
        lappend quarter_gates u_clkgen.u_gate_lane${lane}_quarter.u_icg/GCLK
    }

    # clk_half is the clk_core pulse that the half gates pass every second
    # cycle, so it is created on the output of each of those gates. Its rising
    # edges fall on clk_core rising edges.
    create_generated_clock -name clk_half -source [get_ports clk_core] \
        -edges {1 2 5} [get_pins $half_gates]

    # clk_quarter is likewise the pulse that the quarter gates pass every
    # fourth clk_core cycle.
    create_generated_clock -name clk_quarter -source [get_ports clk_core] \
        -edges {1 2 9} [get_pins $quarter_gates]

    set_clock_uncertainty -setup 20 [get_clocks clk_core]
    set_clock_uncertainty -setup 40.5 [get_clocks clk_half]
    set_clock_uncertainty -setup 81 [get_clocks clk_quarter]
    set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_half clk_quarter}]
} else {
    create_clock -name scan_clk -period 5000 [get_ports scan_clk]
    set_clock_uncertainty -setup 150 [get_clocks scan_clk]
    set_clock_uncertainty -hold 10 [get_clocks scan_clk]
}

# GATE WINDOWS

if {$mode eq "func"} {
    set pending_registers [get_cells u_clkgen.lane_pending*]

    # lane_pending is clocked by the top's clk_core gate but is loaded only at
    # the edges that end a cycle with phase 3, which are clk_quarter edges, so
    # its clk_quarter reader (the lane_clocked register) gets four periods.
    set_multicycle_path -setup -start 4 -from $pending_registers \
        -to [get_clocks clk_quarter]

    # Hold stays at the launch edge of that multicycle.
    set_multicycle_path -hold -start 3 -from $pending_registers \
        -to [get_clocks clk_quarter]
}

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their own delays carry 10%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS

source /opt/signoff/sdc.tcl

set reset_ports [get_ports {rst_n s_axi_aresetn}]
set sample_ports [get_ports {sample_data sample_valid}]
set tapset_ports [get_ports {tapset_taps tapset_delay tapset_valid}]
set axi_inputs [get_ports {s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb
    s_axi_wvalid s_axi_bready s_axi_araddr s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp
    s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp}]
set scan_inputs [get_ports scan_in]
set scan_outputs [get_ports scan_out]

if {$mode eq "func"} {
    # Samples (south edge)
    set core_outside [at_mean_arrival clk_core]
    set_input_delay {*}$core_outside -max 300 $sample_ports
    set_input_delay {*}$core_outside -min 0 $sample_ports

    # Tap sets (north edge)
    set quarter_outside [at_mean_arrival clk_quarter]
    set_output_delay {*}$quarter_outside -max 1350 $tapset_ports
    set_output_delay {*}$quarter_outside -min 0 $tapset_ports

    # Register port (west edge)
    set half_outside [at_mean_arrival clk_half]
    set_input_delay {*}$half_outside -max 550 $axi_inputs
    set_input_delay {*}$half_outside -min 0 $axi_inputs
    set_output_delay {*}$half_outside -max 550 $axi_outputs
    set_output_delay {*}$half_outside -min 0 $axi_outputs

    # divider_phase (east edge). The neighbour samples it on its own clk_core,
    # so it gets the 300 ps that the sample source has at the south edge,
    # which leaves 355.7 ps inside for the register and the wire to the edge.
    set_output_delay {*}$core_outside -max 300 [get_ports divider_phase]
    set_output_delay {*}$core_outside -min 0 [get_ports divider_phase]

    # Chain ends (east edge). Nothing outside samples them in func, so they
    # keep only 100 ps for the pin and its board wire and leave the rest of
    # the period to the far lanes and registers of their chains.
    set_input_delay {*}$core_outside -max 100 $scan_inputs
    set_input_delay {*}$core_outside -min 0 $scan_inputs
    set_output_delay {*}$core_outside -max 100 $scan_outputs
    set_output_delay {*}$core_outside -min 0 $scan_outputs

    # The chain ends reach only scan flops' SI pins and the last flops' QN,
    # and scan_en = 0 holds every scan multiplexer on D in this mode. The
    # lanes' timing views cannot carry that case, so their scan_in arcs would
    # time a path across the die that does nothing in func. Setup is left to
    # shift; hold stays.
    set_false_path -setup -from $scan_inputs
    set_false_path -setup -to $scan_outputs
} else {
    # In shift the tester drives and strobes every pin against scan_clk, with
    # half the period on each side less the capture side's uncertainty.
    set scan_outside [at_mean_arrival scan_clk]
    set shift_inputs [concat $sample_ports $axi_inputs $scan_inputs [get_ports scan_en]]
    set shift_outputs [concat $tapset_ports $axi_outputs $scan_outputs \
        [get_ports divider_phase]]
    set_input_delay {*}$scan_outside -max 2500 $shift_inputs
    set_input_delay {*}$scan_outside -min 0 $shift_inputs
    set_output_delay {*}$scan_outside -max 2350 $shift_outputs
    set_output_delay {*}$scan_outside -min 0 $shift_outputs
}

# RESETS

# rst_n and s_axi_aresetn are asynchronous and reach only synchronizers: the
# reset synchronizers and the level synchronizers of the register port and
# the phase counter. Bound them to one clk_core period from the west pins, so
# an assertion reaches every domain's synchronizer within the same cycle.
set_max_delay -ignore_clock_latency $core_period -from $reset_ports

# Release is resynchronized in every domain, so the raw reset has no hold
# relation to any clock.
set_false_path -hold -from $reset_ports
