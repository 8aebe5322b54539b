set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
# Setup slack to keep at the slow corner, in ps.
set setup_goal [expr {$corner eq "slow" ? $::env(FLAT_SETUP_GOAL_PS) : 0.0}]
set report_file $::env(FLAT_REPORT)
set lanes {0 1 2 3 4 5 6 7}
set started [clock seconds]

proc stop {message} {
    puts "flat_timing: $message"
    exit 1
}

proc describe {file} {
    set date [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S UTC" -gmt 1]
    format "%s  %10d bytes  %s" $date [file size $file] $file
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

set header [list "Flat timing of skew_tracker, mode $mode, $corner corner" ""]
lappend header "netlists"
foreach file $netlists { lappend header "  [describe $file]" }
lappend header "parasitics" "  top     [describe $top_spef]"
foreach lane $lanes spef $lane_spefs { lappend header "  u_lane$lane [describe $spef]" }
lappend header "constraints (mode $mode)" "  [describe $sdc_file]"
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
# SPEF stops the check rather than being timed on wire load.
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

# CONSTRAINTS
# The port budgets count from the mean register arrival, as in the layout flow
# after its tree. Here that mean is taken over the registers of both levels.

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
with_output_to_variable sdc_messages { source $sdc_file }
set_propagated_clock [all_clocks]
if {[regexp -nocase {warning|error} $sdc_messages]} {
    puts $sdc_messages
    stop "the constraints did not read cleanly"
}

with_output_to_variable generated_messages { check_setup -generated_clocks }
if {[regexp -nocase {warning} $generated_messages]} {
    puts $generated_messages
    stop "a generated clock has no path from its master"
}

# Port delays of each clock count from this register's arrival.
set lines [list "" "port reference (at_mean_arrival)"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        lappend lines [format "  %-12s no reference pin, ideal clock" $name]
        continue
    }
    set reference [lindex $words $index+1]
    with_output_to_variable arrival { report_arrival -digits 1 $reference }
    set early -
    set late -
    regexp "\\($name \\^\\) r (\\S+):(\\S+)" $arrival -> early late
    lappend lines [format "  %-12s %s, early %s late %s ps" $name [get_full_name $reference] $early $late]
}

# SLACK BY PATH GROUP

lappend lines "" [format "%-8s %-22s %10s %6s  %s" check group "slack ps" misses endpoint]
set failures 0
foreach side {max min} check {setup hold} {
    set worst ""
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} continue
        set end [lindex [find_timing_paths -path_delay $side -path_group [list $group] \
            -group_path_count 1 -endpoint_path_count 1] 0]
        if {$end eq ""} continue
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        lappend lines [format "%-8s %-22s %10.1f %6s  %s" $check $group $slack "" [get_full_name [$end pin]]]
    }
    if {$worst eq ""} { stop "no $check paths in mode $mode" }
    set misses [sta::endpoint_violation_count $side]
    if {$worst < 0 || $misses > 0} { incr failures }
    lappend lines [format "%-8s %-22s %10.1f %6d" $check "all groups" $worst $misses]
    if {$check eq "setup" && $worst < $setup_goal} {
        incr failures
        lappend lines [format "setup    below the goal of %.1f ps" $setup_goal]
    }
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 10 \
            -endpoint_path_count 1 -sort_by_slack] {
        lappend missed_ends [format "%-8s %10.1f  %s from %s" $check [expr {[$end slack] * 1e12}] \
            [get_full_name [$end pin]] [get_full_name [[[$end path] start_path] pin]]]
    }
}
if {[info exists missed_ends]} {
    lappend lines "" "worst missed endpoints" {*}[lrange $missed_ends 0 29]
}

# PATHS ACROSS A LANE BOUNDARY
# Each level alone times its side of a lane pin against a budget, so only this
# run sees the whole path. The worst few of each kind are printed in full.

proc terminal {name} {
    concat [get_pins -quiet $name] [get_ports -quiet $name]
}

proc partition_of {name} {
    if {[regexp {^u_lane(\d)/} $name -> lane]} { return lane$lane }
    return top
}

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
    set count [llength $crossing]
    if {$count == 0} {
        lappend lines [format "%-8s %-22s %10s %6s  %s" $check "lane boundary" - "" "none among the worst 20000"]
        continue
    }
    lassign [lindex $crossing 0] worst start finish
    lappend lines [format "%-8s %-22s %10.1f %6s  %s" $check "lane boundary" [expr {$worst * 1e12}] "" \
        "$count of the worst 20000 ends cross, worst $start to $finish"]
    foreach item [lrange $crossing 0 2] {
        lassign $item slack start finish
        set command [list report_checks -path_delay $side -from [terminal $start] \
            -to [terminal $finish] -format full_clock -digits 1]
        with_output_to_variable text $command
        if {![regexp {slack} $text]} { stop "no report of the $check path $start to $finish" }
        lappend crossing_reports "$check path from [partition_of $start] to [partition_of $finish]" $text
    }
}

# UNCONSTRAINED ENDPOINTS
# An endpoint that no clock times must be named here with its reason.

set explained {
    s_axi_araddr[0] "registers are 32-bit words, so the two low address bits are never read"
    s_axi_araddr[1] "registers are 32-bit words, so the two low address bits are never read"
    s_axi_awaddr[0] "registers are 32-bit words, so the two low address bits are never read"
    s_axi_awaddr[1] "registers are 32-bit words, so the two low address bits are never read"
    u_clkgen.u_sync_half_live.first_stage$_DFF_P_/D "rst_n into a level synchronizer, asynchronous to every clock and bounded by the reset ports' max delay"
    u_clkgen.u_sync_core_live.first_stage$_DFF_P_/D "rst_n into a level synchronizer, asynchronous to every clock and bounded by the reset ports' max delay"
    u_clkgen.u_sync_axi_core_live.first_stage$_DFF_P_/D "s_axi_aresetn into a level synchronizer, asynchronous to every clock and bounded by the reset ports' max delay"
}

with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set count 0
foreach line [split $setup_text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} continue
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        lappend unconstrained $name
        continue
    }
    stop "unparsed line from check_setup: $line"
}
if {$count != [llength $unconstrained]} {
    stop "check_setup counts $count unconstrained endpoints and lists [llength $unconstrained]"
}

lappend lines "" "unconstrained endpoints $count"
set unexplained 0
foreach name $unconstrained {
    if {[dict exists $explained $name]} {
        lappend lines "  $name: [dict get $explained $name]"
    } else {
        lappend lines "  $name: NOT EXPLAINED"
        incr unexplained
    }
}
if {$unexplained > 0} { incr failures }

# VERDICT

set verdict [expr {$failures > 0 ? "FAIL" : "PASS"}]
lappend lines "" "flat timing $mode $corner: $verdict, $unexplained unexplained unconstrained endpoints,\
run time [expr {[clock seconds] - $started}] s"

set out [open $report_file w]
puts $out [join [concat $header $lines] \n]
puts $out ""
foreach {title text} $crossing_reports { puts $out "$title\n$text" }
close $out
puts [join $lines \n]
exit [expr {$failures > 0}]
