set report_file $::env(POWER_REPORT)
set windows $::env(POWER_WINDOWS)
set scope $::env(POWER_SCOPE)
set lanes {0 1 2 3 4 5 6 7}
set started [clock seconds]
set lines {}

proc stop {message} {
    puts "idle_power: $message"
    exit 1
}

proc note {text} {
    global lines
    lappend lines $text
    puts $text
}

# INPUTS

set activity_files {}
foreach {window file} $windows { lappend activity_files $file }
foreach file [concat $::env(POWER_LIBS) $::env(POWER_NETLISTS) $::env(POWER_SDC) \
        $::env(TOP_SPEF) $::env(LANE_SPEFS) $activity_files] {
    if {![file readable $file]} { stop "missing input $file" }
}
if {[llength $::env(LANE_SPEFS)] != [llength $lanes]} {
    stop "LANE_SPEFS names [llength $::env(LANE_SPEFS)] files, one for each of 8 lanes expected"
}

note "Standard-cell power of the routed block, $::env(POWER_CORNER) corner"
note "netlists: $::env(POWER_NETLISTS)"
note "parasitics: $::env(TOP_SPEF), and [lsort -unique $::env(LANE_SPEFS)] for u_lane0 to u_lane7"
note "constraints: $::env(POWER_SDC), mode func"
note "activity: $::env(POWER_SOURCE)"

# FLAT DESIGN

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
foreach netlist $::env(POWER_NETLISTS) { read_verilog $netlist }
link_design skew_tracker
foreach lane $lanes {
    if {[llength [get_cells -quiet u_lane$lane/*]] == 0} { stop "u_lane$lane is not linked" }
}

read_spef $::env(TOP_SPEF)
foreach lane $lanes spef $::env(LANE_SPEFS) {
    read_spef -path u_lane$lane $spef
}

# A net without parasitics would switch only its pin loads, so every driver
# of a net with a load must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    stop "no parasitic annotation summary"
}
set unannotated_drivers 0
foreach line [split $annotation \n] {
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] != 1} continue
    # Tie cells sit beside their loads and have no routed net.
    if {[string match TIE* [get_property [$pin instance] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] < 2} continue
    incr unannotated_drivers
}
if {$unannotated_drivers > 0} {
    stop "$unannotated_drivers drivers of loaded nets have no parasitics"
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
source $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# STANDARD CELLS
# SRAM macros and the lane instances are left out of the pin count. The
# lanes' own cells are counted through the hierarchy.

set macro_cells {}
set cell_pins 0
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    set reference [get_property $cell ref_name]
    if {[string match fake* $reference]} {
        lappend macro_cells [get_full_name $cell]
        continue
    }
    incr cell_pins [llength [get_pins -quiet -of_objects $cell]]
}
if {[llength $macro_cells] != 14} {
    stop "[llength $macro_cells] SRAM macros found, 14 expected"
}
note "standard-cell pins: $cell_pins"

# WINDOWS
# Each file gives every pin that the previous one gave, so a later window
# replaces all of the earlier one's activity.

foreach {window file} $windows {
    read_saif -scope $scope $file

    with_output_to_variable annotation { report_activity_annotation -report_unannotated }
    set unannotated 0
    foreach line [split $annotation \n] {
        set pin [get_pins -quiet [lindex $line 0]]
        if {[llength $pin] != 1} continue
        set cell [$pin instance]
        if {[get_property $cell is_hierarchical]} continue
        if {[string match fake* [get_property $cell ref_name]]} continue
        incr unannotated
    }
    set annotated_pct [expr {100.0 * ($cell_pins - $unannotated) / max($cell_pins, 1)}]

    with_output_to_variable power_text { report_power -digits 4 }
    set power [dict create]
    foreach line [split $power_text \n] {
        if {[regexp {^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s} $line -> group internal switching leakage total]
                && [string is double -strict $total]} {
            dict set power $group [dict create internal $internal switching $switching \
                leakage $leakage total $total]
        }
    }
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $power $group total]} { stop "report_power has no $group group for $window" }
    }
    set standard_watts [expr {[dict get $power Sequential total] + [dict get $power Combinational total] \
        + [dict get $power Clock total]}]

    note ""
    note "window $window, activity $file (scope $scope)"
    note [format "  %-14s %10s %10s %10s %10s" group internal switching leakage "total mW"]
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        set row [format "  %-14s" $group]
        foreach part {internal switching leakage total} {
            append row [format " %10.4f" [expr {[dict get $power $group $part] * 1e3}]]
        }
        note $row
    }
    note [format "  standard-cell pins annotated: %d of %d" [expr {$cell_pins - $unannotated}] $cell_pins]
    note "POWER $window standard_cell_mw [format %.4f [expr {$standard_watts * 1e3}]]"
    note "POWER $window macro_mw [format %.4f [expr {[dict get $power Macro total] * 1e3}]]"
    note "POWER $window annotated_pct [format %.2f $annotated_pct]"
}

note ""
note "run time [expr {[clock seconds] - $started}] s"

set out [open $report_file w]
puts $out [join $lines \n]
close $out
