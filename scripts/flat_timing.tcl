set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_file $::env(FLAT_REPORT)
set lanes {0 1 2 3 4 5 6 7}
set started [clock seconds]

proc stop {message} {
    puts "flat_timing: $message"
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
set ::SIGNOFF_MODE $mode
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SLACK BY CLOCK GROUP

proc terminal {name} {
    concat [get_pins -quiet $name] [get_ports -quiet $name]
}

proc partition_of {name} {
    if {[regexp {^u_lane(\d)/} $name -> lane]} { return lane$lane }
    return top
}

set lines [list "Flat timing of the whole block, mode $mode, $corner corner" ""]
lappend lines [format "%-8s %-22s %10s  %s" check group "slack ps" endpoint]
set failures 0
set groups {}
foreach clock [all_clocks] { lappend groups [get_name $clock] }
if {[llength $groups] == 0} { stop "no clocks in mode $mode" }

foreach side {max min} check {setup hold} {
    foreach group $groups {
        set ends [find_timing_paths -path_delay $side -to [get_clocks $group] \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            lappend lines [format "%-8s %-22s %10s  %s" $check $group - "no paths"]
            continue
        }
        set end [lindex $ends 0]
        lappend lines [format "%-8s %-22s %10.1f  %s" $check $group [expr {[$end slack] * 1e12}] \
            [get_full_name [[$end path] pin]]]
    }

    # The whole side, including paths that no clock captures (resets under
    # set_max_delay), decides the result.
    set worst [sta::worst_slack_cmd $side]
    if {$worst < 0} { incr failures }
    lappend lines [format "%-8s %-22s %10.1f" $check "all paths" [expr {$worst * 1e12}]]
}

# PATHS ACROSS A LANE BOUNDARY
# Each level alone times its side of a lane pin against a budget, so only this
# run sees the whole path. The worst few of each kind are printed in full.

set crossing_reports {}
foreach side {max min} check {setup hold} {
    set crossing {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 20000 \
            -endpoint_path_count 1 -sort_by_slack] {
        set path [$end path]
        set start [get_full_name [[$path start_path] pin]]
        set from [partition_of $start]
        set crossed 0
        foreach pin [$path pins] {
            if {[sta::is_clock $pin]} continue
            if {[partition_of [get_full_name $pin]] ne $from} { set crossed 1 }
        }
        if {$crossed} {
            lappend crossing [list [$end slack] $start [get_full_name [$path pin]]]
        }
    }

    # Path ends are freed by the next search, so the reports come after.
    set worst ""
    if {[llength $crossing]} { set worst [lindex $crossing 0 0] }
    set count [llength $crossing]
    foreach item [lrange $crossing 0 2] {
        lassign $item slack start finish
        set command [list report_checks -path_delay $side -through [terminal $start] \
            -to [terminal $finish] -format full_clock -digits 1]
        with_output_to_variable text $command
        lappend crossing_reports "$check path from [partition_of $start] to [partition_of $finish]" $text
    }
    if {$worst eq ""} {
        lappend lines [format "%-8s %-22s %10s  %s" $check "lane boundary" - "none among the worst 20000"]
    } else {
        lappend lines [format "%-8s %-22s %10.1f  %s" $check "lane boundary" [expr {$worst * 1e12}] \
            "$count endpoints among the worst 20000"]
    }
}

# UNCONSTRAINED ENDPOINTS

with_output_to_variable setup_text { check_setup -unconstrained_endpoints }
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_text -> unconstrained
if {$unconstrained > 0} { incr failures }
lappend lines "" "unconstrained endpoints $unconstrained"
lappend lines "negative slack or unconstrained: [expr {$failures > 0 ? "FAIL" : "PASS"}], run time [expr {[clock seconds] - $started}] s"

set out [open $report_file w]
puts $out [join $lines \n]
puts $out ""
foreach {title text} $crossing_reports { puts $out "$title\n$text" }
if {$unconstrained > 0} { puts $out $setup_text }
close $out
puts [join $lines \n]
exit [expr {$failures > 0}]
