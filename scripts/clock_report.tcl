set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set started [clock seconds]

# LIMITS (ps)
array set limit {
    partition_skew 60
    block_skew 120
    cross_clock 120
    insertion_clk_core 650
    insertion_clk_half 765
    insertion_clk_quarter 765
    lane_trees 30
    lane_pins 20
    gating_slack 0
}

set clocks {clk_core clk_half clk_quarter}
set lanes {0 1 2 3 4 5 6 7}
set rows {}
set failures 0

# A figure is held at or below its limit, or with "least" at or above it.
# An "info" figure is printed without a verdict.
proc add_row {figure value limit_value {place ""} {kind most}} {
    global rows failures
    if {$kind eq "info"} {
        lappend rows [list $figure [expr {$value eq "" ? "-" : [format %.1f $value]}] - "" $place]
        return
    }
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

proc stop {message} {
    puts "clock_report: $message"
    exit 1
}

proc describe {file} {
    set date [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S UTC" -gmt 1]
    format "%s  %10d bytes  %s" $date [file size $file] $file
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc spread {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

# INPUTS

set libraries $::env(FLAT_LIBS)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(TOP_SPEF)
set lane_spefs $::env(LANE_SPEFS)
set sdc_file $::env(FLAT_SDC)

foreach file [concat $libraries $netlists $sdc_file $top_spef $lane_spefs] {
    if {![file readable $file]} { stop "missing input $file" }
}
if {[llength $lane_spefs] != [llength $lanes]} {
    stop "LANE_SPEFS names [llength $lane_spefs] files, one for each of 8 lanes expected"
}

set header [list "Clock structure of skew_tracker, flat, mode func, $corner corner" ""]
lappend header "netlists"
foreach file $netlists { lappend header "  [describe $file]" }
lappend header "parasitics" "  top     [describe $top_spef]"
foreach lane $lanes spef $lane_spefs { lappend header "  u_lane$lane [describe $spef]" }
lappend header "constraints (mode func)" "  [describe $sdc_file]"
lappend header "libraries ($corner)"
foreach file $libraries { lappend header "  $file" }
puts [join $header \n]

# FLAT DESIGN

foreach lib $libraries { read_liberty $lib }
foreach netlist $netlists { read_verilog $netlist }
link_design skew_tracker

foreach lane $lanes {
    if {[llength [get_cells -quiet u_lane$lane/*]] == 0} { stop "u_lane$lane is not linked" }
}

read_spef $top_spef
foreach lane $lanes spef $lane_spefs {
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

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
with_output_to_variable sdc_messages { source $sdc_file }
set_propagated_clock [all_clocks]
if {[regexp -nocase {warning|error} $sdc_messages]} {
    puts $sdc_messages
    stop "the constraints did not read cleanly"
}
foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] != 1} { stop "no clock $clock in mode func" }
}

# REGISTER ARRIVALS
# Arrivals of the rising edge count from the clk_core pin, through the root
# gates for the divided clocks. Skew, tree balance and pair differences use the
# midpoint of early and late arrival, and insertion uses the late arrival.
# Latches (scan lockup), clock gates and SRAMs are no register sinks here.

# {clock {early late}} at a pin, in ps.
proc clock_arrivals {pin} {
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
    dict map {clock times} $found {
        list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
    }
}

set register_pins [all_registers -clock_pins -edge_triggered]
if {[llength $register_pins] == 0} { stop "no registers found" }

# Spare flops have their clock pin tied low and stand apart.
set unclocked 0
set spare_flops 0
foreach pin $register_pins {
    if {[get_property [$pin instance] is_memory]} continue
    set name [get_full_name $pin]
    set found [clock_arrivals $pin]
    if {[dict size $found] == 0} {
        if {[string match spare_* $name] && [sta::pin_sim_logic_value $pin] eq "0"} {
            incr spare_flops
        } else {
            incr unclocked
        }
        continue
    }
    if {[dict size $found] > 1} { stop "$name is clocked by [dict keys $found]" }
    lassign [dict keys $found] clock
    lassign [dict get $found $clock] early late
    set partition top
    regexp {^u_lane(\d)/} $name -> partition
    set arrival($name) [expr {($early + $late) / 2}]
    set late_arrival($name) $late
    set clock_of($name) $clock
    lappend sinks($clock,$partition) $name
    lappend sinks($clock,block) $name
}
add_row "registers without a clock" $unclocked 0
add_row "spare flops, clock tied low" $spare_flops 0 "" info

# The register clock pin of the instance that holds a pin, or nothing.
proc clock_pin_of {pin} {
    global clock_of
    if {[$pin is_top_level_port]} { return "" }
    foreach candidate [get_pins -of_objects [$pin instance]] {
        set name [get_full_name $candidate]
        if {[info exists clock_of($name)]} { return $name }
    }
    return ""
}

proc sink_times {clock partition} {
    global sinks arrival
    if {![info exists sinks($clock,$partition)]} { return {} }
    lmap name $sinks($clock,$partition) { set arrival($name) }
}

# SKEW WITHIN EACH LANE

foreach lane $lanes {
    foreach clock $clocks {
        set times [sink_times $clock $lane]
        if {[llength $times] == 0} {
            add_row "skew lane$lane $clock" "" $limit(partition_skew)
            continue
        }
        add_row "skew lane$lane $clock" [spread $times] $limit(partition_skew) \
            "[llength $times] registers"
    }
}

# The top is no partition, but its own spread shows how far its registers
# sit from the lanes' ones.
foreach clock $clocks {
    set times [sink_times $clock top]
    if {[llength $times]} {
        add_row "skew top $clock" [spread $times] - "[llength $times] registers" info
    }
}

# SKEW ACROSS THE BLOCK

foreach clock $clocks {
    set times [sink_times $clock block]
    if {[llength $times] == 0} {
        add_row "skew block $clock" "" $limit(block_skew)
        continue
    }
    add_row "skew block $clock" [spread $times] $limit(block_skew) "[llength $times] registers"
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

# LANE TREES AND CLOCK PINS
# A lane pin has no timing point of its own, so its arrival is taken at the
# first cell that the pin drives inside the lane.

set pin_times {}
foreach lane $lanes {
    set tree_means {}
    foreach clock $clocks {
        set net [get_nets -quiet u_lane$lane/$clock]
        set loads {}
        if {[llength $net] == 1} {
            set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        }
        set times {}
        foreach load $loads {
            set found [clock_arrivals $load]
            if {[dict exists $found $clock]} { lappend times [mean [dict get $found $clock]] }
        }
        set registers [sink_times $clock $lane]
        if {[llength $times] == 0 || [llength $registers] == 0} {
            add_row "lane$lane pin $clock" "" $limit(lane_pins)
            continue
        }
        set pin_time [mean $times]
        dict set pin_times "lane$lane $clock" $pin_time
        lappend tree_means [expr {[mean $registers] - $pin_time}]
    }
    if {[llength $tree_means] == [llength $clocks]} {
        add_row "trees lane$lane" [spread $tree_means] $limit(lane_trees) \
            "mean from pin [join [lmap time $tree_means { format %.1f $time }] { / }] ps"
    }
}
if {[dict size $pin_times] == [llength $lanes] * [llength $clocks]} {
    set earliest ""
    set latest ""
    dict for {place time} $pin_times {
        if {$earliest eq "" || $time < [dict get $pin_times $earliest]} { set earliest $place }
        if {$latest eq "" || $time > [dict get $pin_times $latest]} { set latest $place }
    }
    add_row "lane clock pins" [spread [dict values $pin_times]] $limit(lane_pins) \
        [format "24 pins, %s %.1f to %s %.1f" $earliest [dict get $pin_times $earliest] \
            $latest [dict get $pin_times $latest]]
}

# CROSS-CLOCK PAIRS
# The timer gives the registers that capture from the other clock, and each
# one's fan-in gives its launching registers. Scan inputs are left out,
# because scan_en is held low and a chain changes clock only through a latch.

set pair_total 0
foreach from $clocks {
    foreach to $clocks {
        if {$from eq $to} continue
        # Path ends are freed by the next search, so only the pin names are kept.
        set data_pins {}
        foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend data_pins [get_full_name [$end pin]]
        }
        set pair_count 0
        set worst_pair ""
        set worst_difference ""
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
        incr pair_total $pair_count
        if {$pair_count == 0} {
            add_row "pairs $from to $to" "" "-" "none found" info
        } else {
            add_row "pairs $from to $to" $worst_difference $limit(cross_clock) \
                "$pair_count pairs, worst $worst_pair"
        }
    }
}
if {$pair_total == 0} {
    add_row "cross-clock pairs" "" $limit(cross_clock)
}

# ROOT GATE CHECKS
# Each gate enable is timed at the gate as a clock-gating check. The top's own
# clk_core gate never closes, and its enable is tied high, so it has no check.

set gates [get_cells -quiet u_clkgen.u_gate_*.u_icg]
if {[llength $gates] != 27} {
    add_row "root gates found" "" 27 "[llength $gates] found"
} else {
    set timed {}
    set held_open {}
    foreach gate $gates {
        set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
        switch [sta::pin_sim_logic_value $enable] {
            1 { lappend held_open [get_full_name $gate] }
            0 { add_row "gate [get_full_name $gate]" "" 0 "enable tied low" }
            default { lappend timed $enable }
        }
    }
    if {$held_open ne {u_clkgen.u_gate_top_core.u_icg}} {
        add_row "gates held open" "" 0 "expected u_clkgen.u_gate_top_core.u_icg alone, found: $held_open"
    }
    foreach side {max min} label {setup hold} {
        set worst ""
        set worst_gate ""
        foreach enable $timed {
            set slack [get_property $enable slack_$side]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                set worst ""
                set worst_gate "[get_full_name [$enable instance]] unconstrained"
                break
            }
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_gate [get_full_name [$enable instance]]
            }
        }
        add_row "gating $label slack" $worst $limit(gating_slack) \
            "[llength $timed] gates, worst $worst_gate" least
    }
}

# MEAN REGISTER ARRIVAL BY PARTITION

set means [list "" "mean register arrival (ps)" [format "  %-8s %12s %12s %12s" partition {*}$clocks]]
foreach partition [concat $lanes top block] {
    set cells {}
    foreach clock $clocks {
        set times [sink_times $clock $partition]
        lappend cells [expr {[llength $times] ? [format "%.1f (%d)" [mean $times] [llength $times]] : "-"}]
    }
    set label [expr {[string is integer $partition] ? "lane$partition" : $partition}]
    lappend means [format "  %-8s %12s %12s %12s" $label {*}$cells]
}

# TABLE

set table [list "" [format "%-34s %9s %7s  %-6s %s" figure ps limit result where]]
foreach row $rows {
    lassign $row figure value limit_value result place
    lappend table [format "%-34s %9s %7s  %-6s %s" $figure $value $limit_value $result $place]
}
set verdict [expr {$failures > 0 ? "FAIL" : "PASS"}]
lappend table "" "clock report $corner: $verdict, $failures misses,\
run time [expr {[clock seconds] - $started}] s"

set out [open $report_file w]
puts $out [join [concat $header $means $table] \n]
close $out
puts [join [concat $means $table] \n]
exit [expr {$failures > 0}]
