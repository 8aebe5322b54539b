set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)

# LIMITS (ps)
array set limit {
    partition_skew 60
    block_skew 120
    cross_clock 120
    insertion_clk_core 650
    insertion_clk_half 765
    insertion_clk_quarter 765
    gating_slack 0
}
foreach name [array names limit] {
    if {[info exists ::env(LIMIT_[string toupper $name])]} {
        set limit($name) $::env(LIMIT_[string toupper $name])
    }
}

set clocks {clk_core clk_half clk_quarter}
set divided {clk_half clk_quarter}
set lanes {0 1 2 3 4 5 6 7}
set rows {}
set failures 0
set started [clock seconds]

# A figure is held at or below its limit, or with "least" at or above it.
proc add_row {figure value limit_value {place ""} {kind most}} {
    global rows failures
    if {$value eq ""} {
        lappend rows [list $figure - $limit_value FAIL "not computed $place"]
        incr failures
        return
    }
    set missed [expr {$kind eq "least" ? $value < $limit_value : $value > $limit_value}]
    if {$missed} { incr failures }
    lappend rows [list $figure [format %.1f $value] $limit_value \
        [expr {$missed ? "FAIL" : "PASS"}] $place]
}

# The register clock pin of the instance that holds a pin, or nothing.
proc clock_pin_of {pin} {
    global clock_of
    if {[$pin is_top_level_port]} { return "" }
    set instance [$pin instance]
    foreach candidate [get_pins -of_objects $instance] {
        set name [get_full_name $candidate]
        if {[info exists clock_of($name)]} { return $name }
    }
    return ""
}

proc stop {message} {
    puts "clock_report: $message"
    exit 1
}

# FLAT DESIGN

foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) \
        $::env(TOP_SPEF) $::env(LANE_SPEFS)] {
    if {![file readable $file]} { stop "missing input $file" }
}
if {[llength $::env(LANE_SPEFS)] != [llength $lanes]} {
    stop "LANE_SPEFS names [llength $::env(LANE_SPEFS)] files, one for each of 8 lanes expected"
}

if {[info commands read_lef] ne "" && [info exists ::env(FLAT_LEFS)]} {
    foreach lef $::env(FLAT_LEFS) { read_lef $lef }
}
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
if {[info commands read_lef] ne ""} {
    link_design -hier skew_tracker
} else {
    link_design skew_tracker
}

foreach lane $lanes {
    if {[llength [get_cells -quiet u_lane$lane/*]] == 0} { stop "u_lane$lane is not linked" }
}

read_spef $::env(TOP_SPEF)
foreach lane $lanes spef $::env(LANE_SPEFS) {
    read_spef -path u_lane$lane $spef
}

# Every net must carry its level's parasitics, so a lane read without its own
# SPEF stops the report rather than being timed on wire load.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    stop "no parasitic annotation summary"
}
set unannotated {}
foreach line [split $annotation \n] {
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] != 1} continue
    # Tie cells and adder outputs left open have no routed net.
    if {[string match TIE* [get_property [$pin instance] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] < 2} continue
    lappend unannotated [get_full_name $pin]
}
if {[llength $unannotated] > 0} {
    stop "[llength $unannotated] drivers have no parasitics, first [lindex $unannotated 0]"
}

# The port budgets count from the mean register arrival, as in the layout flow
# after its tree.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# REGISTER ARRIVALS
# Latches (scan lockup), clock gates and SRAMs are no register sinks here.
# Skew and pair differences use the midpoint of early and late arrival, and
# insertion uses the late arrival.

set register_pins [all_registers -clock_pins -edge_triggered]
if {[llength $register_pins] == 0} { stop "no registers found" }

foreach pin $register_pins {
    set name [get_full_name $pin]
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
            dict lappend found $clock [expr {[$path arrival] * 1e12}]
        }
        $paths finish
    }
    if {[dict size $found] == 0} continue
    if {[dict size $found] > 1} { stop "$name is clocked by [dict keys $found]" }
    dict for {clock times} $found {
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
    }
    set partition top
    regexp {^u_lane(\d)/} $name -> partition
    set arrival($name) [expr {($early + $late) / 2}]
    set late_arrival($name) $late
    set clock_of($name) $clock
    lappend sinks($clock,$partition) $name
    lappend sinks($clock,block) $name
}

# SKEW WITHIN EACH LANE

proc spread {names} {
    global arrival
    set times [lmap name $names { set arrival($name) }]
    expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

foreach lane $lanes {
    foreach clock $clocks {
        if {![info exists sinks($clock,$lane)]} {
            add_row "skew lane$lane $clock" "" $limit(partition_skew)
            continue
        }
        add_row "skew lane$lane $clock" [spread $sinks($clock,$lane)] $limit(partition_skew) \
            "[llength $sinks($clock,$lane)] registers"
    }
}

# SKEW ACROSS THE BLOCK

foreach clock $clocks {
    if {![info exists sinks($clock,block)]} {
        add_row "skew block $clock" "" $limit(block_skew)
        continue
    }
    add_row "skew block $clock" [spread $sinks($clock,block)] $limit(block_skew) \
        "[llength $sinks($clock,block)] registers"
}

# INSERTION DELAY

foreach clock $clocks {
    if {![info exists sinks($clock,block)]} {
        add_row "insertion $clock" "" $limit(insertion_$clock)
        continue
    }
    set worst ""
    foreach name $sinks($clock,block) {
        if {$worst eq "" || $late_arrival($name) > $late_arrival($worst)} { set worst $name }
    }
    add_row "insertion $clock" $late_arrival($worst) $limit(insertion_$clock) $worst
}

# CROSS-CLOCK PAIRS
# The timer gives the registers that capture from the other clock, and each
# one's fan-in gives its launching registers. Scan inputs are left out,
# because scan_en is held low and a chain changes clock only through a latch.

set pair_count 0
set worst_pair ""
set worst_difference ""
foreach {from to} {clk_core clk_half clk_core clk_quarter clk_half clk_core clk_quarter clk_core} {
    # Path ends are freed by the next search, so only the pin names are kept.
    set data_pins {}
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend data_pins [get_full_name [[$end path] pin]]
    }
    foreach data_name $data_pins {
        if {[regexp {/(SI|SE)$} $data_name]} continue
        set data_pin [get_pins -quiet $data_name]
        if {[llength $data_pin] != 1} continue
        set capture [clock_pin_of $data_pin]
        if {$capture eq "" || $clock_of($capture) ne $to} continue
        foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
            set launch [clock_pin_of $start]
            if {$launch eq "" || $clock_of($launch) ne $from} continue
            if {[info exists counted($launch,$capture)]} continue
            set counted($launch,$capture) 1
            incr pair_count
            set difference [expr {abs($arrival($capture) - $arrival($launch))}]
            if {$worst_difference eq "" || $difference > $worst_difference} {
                set worst_difference $difference
                set worst_pair "$launch -> $capture"
            }
        }
    }
}
if {$pair_count == 0} {
    add_row "cross-clock pairs" "" $limit(cross_clock)
} else {
    add_row "cross-clock arrival difference" $worst_difference $limit(cross_clock) \
        "$pair_count pairs, worst $worst_pair"
}

# ROOT GATE CHECKS

set gates [get_cells -quiet u_clkgen.u_gate_*.u_icg]
if {[llength $gates] != 27} {
    add_row "root gates found" "" 27
} else {
    foreach side {max min} label {setup hold} {
        set worst ""
        set worst_gate ""
        foreach gate $gates {
            set slack [get_property [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] slack_$side]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                set worst ""
                set worst_gate "[get_full_name $gate] unconstrained"
                break
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_gate [get_full_name $gate]
            }
        }
        add_row "gating $label slack" $worst $limit(gating_slack) $worst_gate least
    }
}

# TABLE

set table [list "Clock structure of the flat design at the $corner corner" ""]
lappend table [format "%-34s %9s %7s  %-6s %s" figure ps limit result where]
foreach row $rows {
    lassign $row figure value limit_value result place
    lappend table [format "%-34s %9s %7s  %-6s %s" $figure $value [format %g $limit_value] $result $place]
}
lappend table "" "misses $failures, run time [expr {[clock seconds] - $started}] s"
set out [open $report_file w]
puts $out [join $table \n]
close $out
puts [join $table \n]
exit [expr {$failures > 0}]
