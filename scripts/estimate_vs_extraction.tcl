proc stop {message} {
    puts "estimate_vs_extraction: $message"
    exit 1
}

proc say {args} {
    global report
    foreach line $args { lappend report $line }
}

proc describe {file} {
    set date [clock format [file mtime $file] -format "%Y-%m-%d %H:%M:%S UTC" -gmt 1]
    format "%s  %10d bytes  %s" $date [file size $file] $file
}

# Names as the database and the timer print them, without escapes.
proc plain {name} {
    regsub -all {\\(.)} $name {\1} name
    return $name
}

# Mean, 95th percentile, least and greatest of a list.
proc spread {values} {
    if {[llength $values] == 0} { stop "a distribution is empty" }
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set sum 0.0
    foreach value $sorted { set sum [expr {$sum + $value}] }
    set rank [expr {min($count - 1, int(ceil(0.95 * $count)) - 1)}]
    list [expr {$sum / $count}] [lindex $sorted $rank] [lindex $sorted 0] [lindex $sorted end]
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# Least squares by the normal equations, with pivoting. Each row is a list of
# the terms and then the value to fit.
proc fit {rows} {
    set size [expr {[llength [lindex $rows 0]] - 1}]
    for {set i 0} {$i < $size} {incr i} {
        for {set j 0} {$j <= $size} {incr j} { set normal($i,$j) 0.0 }
    }
    foreach row $rows {
        set value [lindex $row end]
        for {set i 0} {$i < $size} {incr i} {
            set term [lindex $row $i]
            if {$term == 0} continue
            for {set j 0} {$j < $size} {incr j} {
                set normal($i,$j) [expr {$normal($i,$j) + $term * [lindex $row $j]}]
            }
            set normal($i,$size) [expr {$normal($i,$size) + $term * $value}]
        }
    }
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set i $column} {$i < $size} {incr i} {
            if {abs($normal($i,$column)) > abs($normal($pivot,$column))} { set pivot $i }
        }
        if {abs($normal($pivot,$column)) < 1e-9} { stop "the fit by layer is singular at term $column" }
        for {set j 0} {$j <= $size} {incr j} {
            set swap $normal($column,$j)
            set normal($column,$j) $normal($pivot,$j)
            set normal($pivot,$j) $swap
        }
        for {set i 0} {$i < $size} {incr i} {
            if {$i == $column} continue
            set factor [expr {$normal($i,$column) / $normal($column,$column)}]
            for {set j $column} {$j <= $size} {incr j} {
                set normal($i,$j) [expr {$normal($i,$j) - $factor * $normal($column,$j)}]
            }
        }
    }
    set solution {}
    for {set i 0} {$i < $size} {incr i} { lappend solution [expr {$normal($i,$size) / $normal($i,$i)}] }
    return $solution
}

# Lengths by layer from report_wire_length: net -> {total pins vias {layer um ...}}
proc read_lengths {file} {
    set lengths {}
    set channel [open $file]
    gets $channel header
    set header [regexp -all -inline {\S+} $header]
    set layers [lmap column [lrange $header 5 end] { string map {_wl ""} $column }]
    while {[gets $channel line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] != [llength $header]} { stop "unparsed line in $file: $line" }
        set by_layer {}
        foreach layer $layers value [lrange $words 5 end] { lappend by_layer $layer $value }
        dict set lengths [plain [lindex $words 1]] [list [lindex $words 2] [lindex $words 3] [lindex $words 4] $by_layer]
    }
    close $channel
    return $lengths
}

# Paths of report_checks -format json, by endpoint: slack, data path delay,
# its share in wires, launch and capture clock arrival, pessimism removed and
# the check's margin, all in ps.
proc read_paths {file} {
    set paths {}
    set channel [open $file]
    set section ""
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^"endpoint": "(.*)",$} $line -> endpoint]} {
            set points [dict create source_clock_path {} source_path {} target_clock_path {}]
            set arrival_time ""
            set crpr ""
            set margin ""
        } elseif {[regexp {^"(source_clock_path|source_path|target_clock_path)": \[$} $line -> section]} {
        } elseif {$line eq "\]" || $line eq "\],"} {
            set section ""
        } elseif {$section ne "" && [regexp {^"pin": } $line]} {
            dict lappend points $section [list "" 0]
        } elseif {$section ne "" && [regexp {^"arrival": ([^,]+),?$} $line -> value]} {
            set list [dict get $points $section]
            lset list end 0 [expr {$value * 1e12}]
            dict set points $section $list
        } elseif {$section ne "" && [regexp {^"capacitance": } $line]} {
            set list [dict get $points $section]
            lset list end 1 1
            dict set points $section $list
        } elseif {[regexp {^"data_arrival_time": ([^,]+),?$} $line -> value]} {
            set arrival_time [expr {$value * 1e12}]
        } elseif {[regexp {^"(crpr|margin)": ([^,]+),?$} $line -> key value]} {
            set $key [expr {$value * 1e12}]
        } elseif {[regexp {^"slack": ([^,]+),?$} $line -> value]} {
            if {"" in [list $arrival_time $crpr $margin] || [llength [dict get $points source_path]] == 0} {
                stop "a path to $endpoint in $file has no data arrival"
            }
            set launch 0.0
            set capture 0.0
            if {[llength [dict get $points source_clock_path]]} { set launch [lindex [dict get $points source_clock_path] end 0] }
            if {[llength [dict get $points target_clock_path]]} { set capture [lindex [dict get $points target_clock_path] end 0] }
            set wires 0.0
            set previous ""
            foreach point [dict get $points source_path] {
                lassign $point arrival driver
                if {$arrival eq ""} { stop "a point without arrival on the path to $endpoint in $file" }
                if {!$driver && $previous ne ""} { set wires [expr {$wires + $arrival - $previous}] }
                set previous $arrival
            }
            set slack [expr {$value * 1e12}]
            set name [plain $endpoint]
            if {![dict exists $paths $name] || $slack < [lindex [dict get $paths $name] 0]} {
                dict set paths $name [list $slack [expr {$arrival_time - $launch}] $wires $launch $capture $crpr $margin]
            }
        }
    }
    close $channel
    return $paths
}

proc time_endpoints {pins file} {
    report_checks -path_delay min -to $pins -endpoint_path_count 1 -group_path_count 1000000 -format json > $file
    read_paths $file
}

proc worst_endpoints {count} {
    set ends [sta::find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set ends [lsort -real -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : 1} }}} $ends]
    lmap end [lrange $ends 0 $count-1] { $end pin }
}

# INPUTS

set mode $::env(ESTIMATE_MODE)
set sample_size $::env(ESTIMATE_SAMPLE)
set report_file $::env(ESTIMATE_REPORT)
set work_dir [file dirname [file normalize $report_file]]
set report {}
set libraries $::env(FAST_LIB_FILES)
set database $::env(ESTIMATE_DB)
set spef_file $::env(ESTIMATE_SPEF)
set sdc_file $::env(SDC_FILE)
set rc_files $::env(SET_RC_TCL)
set route_file $::env(FASTROUTE_TCL)
set rules_file $::env(RCX_RULES)

if {[llength $rc_files] == 0} { stop "SET_RC_TCL names no file" }
foreach file [concat $libraries $database $spef_file $sdc_file $rc_files $route_file $rules_file] {
    if {![file readable $file]} { stop "missing input $file" }
}
if {![string is integer -strict $sample_size] || $sample_size < 1} { stop "ESTIMATE_SAMPLE is not a count" }

say "Parasitic estimate against extraction, mode $mode, fast corner" ""
say "database" "  [describe $database]" "extracted parasitics" "  [describe $spef_file]"
say "constraints" "  [describe $sdc_file]" "estimate values"
foreach file $rc_files { say "  [describe $file]" }
say "libraries (fast)"
foreach file $libraries { say "  $file" }

# DESIGN AND CONSTRAINTS

foreach lib $libraries { read_liberty $lib }
read_db $database

# The port delays take their reference register from the wires present when
# the constraints are read, so the extraction is read first, as in sign-off.
read_spef $spef_file
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
with_output_to_variable sdc_messages { source $sdc_file }
if {[regexp -nocase {error} $sdc_messages]} {
    puts $sdc_messages
    stop "the constraints did not read cleanly"
}
# Warnings stay in the report. In shift the lanes' models warn about pins
# that switch together, which says nothing about the constraints.
foreach line [split $sdc_messages \n] {
    if {[regexp -nocase {warning} $line]} { say "constraints: [string range $line 0 160]" }
}
set_propagated_clock [all_clocks]

foreach file $rc_files { source $file }
source $route_file
# The clock tree stage prices clock wires on one layer, and repair after it
# sees the placement estimate with that price. With "none" the value files
# set it themselves.
if {$::env(ESTIMATE_CLOCK_LAYER) ne "none"} {
    set_wire_rc -clock -layer $::env(ESTIMATE_CLOCK_LAYER)
}

# ESTIMATE VALUES BY LAYER
# The values come from the value files themselves, in the libraries' units.

set ohm [sta::unit_scale resistance]
set farad [sta::unit_scale capacitance]
set layer_rc {}
set via_ohms {}
# Later files override earlier ones, layer by layer and value by value.
foreach file $rc_files {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)(.*)$} $line -> layer options]} {
            set values [expr {[dict exists $layer_rc $layer] ? [dict get $layer_rc $layer] : {"" ""}}]
            if {[regexp {\-resistance\s+(\S+)} $options -> r]} { lset values 0 [expr {$r * $ohm}] }
            if {[regexp {\-capacitance\s+(\S+)} $options -> c]} { lset values 1 [expr {$c * $farad * 1e15}] }
            dict set layer_rc $layer $values
        } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via r]} {
            dict set via_ohms $via [expr {$r * $ohm}]
        }
    }
    close $channel
}
dict for {layer values} $layer_rc {
    if {"" in $values} { stop "$layer has no resistance or no capacitance in $rc_files" }
}
if {[dict size $layer_rc] == 0} { stop "no set_layer_rc values in $rc_files" }

# The rules give each metal's resistance at least width in kilohms per um.
set rules_ohms {}
set channel [open $rules_file]
set metal ""
while {[gets $channel line] >= 0} {
    if {[regexp {^Metal (\d+) RESOVER 0$} $line -> metal]} continue
    if {$metal ne "" && [regexp {^[\d.e+-]+\s+[\d.e+-]+\s+[\d.e+-]+\s+([\d.e+-]+)$} $line -> value]} {
        dict set rules_ohms M$metal [expr {$value * 1e3}]
        set metal ""
    }
}
close $channel
if {[dict size $rules_ohms] == 0} { stop "no RESOVER resistance in $rules_file" }

# EXTRACTED NETS
# Each net's capacitance (ground and coupling) and the sum of its resistors.

set extracted {}
set names {}
set r_scale 1.0
set c_scale 1.0
set section header
set net ""
set channel [open $spef_file]
while {[gets $channel line] >= 0} {
    switch -glob -- $line {
        {\*C_UNIT *} {
            lassign $line - value unit
            set c_scale [expr {$value * [dict get {PF 1e3 FF 1.0 NF 1e6} $unit]}]
        }
        {\*R_UNIT *} {
            lassign $line - value unit
            set r_scale [expr {$value * [dict get {OHM 1.0 KOHM 1e3} $unit]}]
        }
        {\*NAME_MAP*} { set section names }
        {\*PORTS*} { set section ports }
        {\*D_NET *} {
            lassign $line - index farads
            if {[string index $index 0] eq "*"} { set index [dict get $names $index] }
            set net [plain $index]
            set farads [expr {$farads * $c_scale}]
            set ohms 0.0
            set section net
        }
        {\*RES*} { set section resistors }
        {\*END*} {
            if {$net ne ""} { dict set extracted $net [list $farads [expr {$ohms * $r_scale}]] }
            set net ""
            set section between
        }
        {\**} {
            if {$section eq "names" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} { dict set names $index $name }
        }
        default {
            if {$section eq "resistors" && [llength $line] == 4} { set ohms [expr {$ohms + [lindex $line 3]}] }
        }
    }
}
close $channel
if {[dict size $extracted] == 0} { stop "no nets in $spef_file" }

# WIRE LENGTH BY LAYER
# report_wire_length -global_route adds a gcell to each net's length, so the
# totals by layer come from its summary.

global_route -congestion_iterations 30
set signal_nets {}
set clock_nets {}
foreach db_net [[ord::get_db_block] getNets] {
    if {[$db_net isSpecial]} continue
    switch [$db_net getSigType] {
        SIGNAL { lappend signal_nets [plain [$db_net getName]] }
        CLOCK { lappend clock_nets [plain [$db_net getName]] }
    }
}
set routed_csv $work_dir/estimate_${mode}_routed.csv
with_output_to_variable ignored {
    report_wire_length -net [get_nets *] -detailed_route -verbose -file $routed_csv
}
set routed [read_lengths $routed_csv]
with_output_to_variable routed_summary { report_wire_length -summary -detailed_route }
with_output_to_variable global_summary { report_wire_length -summary -global_route }
foreach kind {routed global} {
    foreach line [split [set ${kind}_summary] \n] {
        if {[regexp {^(\S+)\s+([\d.]+)um\s+\d+%} $line -> layer um]} { dict set ${kind}_total $layer $um }
    }
    if {![info exists ${kind}_total]} { stop "no $kind wire length by layer" }
}
set layers [lsort -dictionary [dict keys $routed_total]]
foreach layer $layers {
    if {![dict exists $layer_rc $layer]} { stop "$layer carries wires and has no set_layer_rc value" }
}

# Every routed signal net must be extracted, so that no net is compared with nothing.
set missing {}
set data_nets {}
foreach net $signal_nets {
    if {![dict exists $routed $net] || [lindex [dict get $routed $net] 0] == 0} continue
    if {![dict exists $extracted $net]} { lappend missing $net; continue }
    if {[lindex [dict get $routed $net] 1] >= 2} { lappend data_nets $net }
}
if {[llength $missing]} { stop "[llength $missing] routed nets are not in the SPEF, first [lindex $missing 0]" }
if {[llength $data_nets] == 0} { stop "no routed signal nets" }

# Extracted values by layer: each net's totals fitted over its routed length
# on each layer and its vias.
set c_rows {}
set r_rows {}
foreach net $data_nets {
    lassign [dict get $routed $net] total pins vias by_layer
    set terms [lmap layer $layers { dict get $by_layer $layer }]
    lassign [dict get $extracted $net] farads ohms
    lappend c_rows [concat $terms $vias $farads]
    lappend r_rows [concat $terms $vias $ohms]
}
set c_fit [fit $c_rows]
set r_fit [fit $r_rows]

say "" "WIRES BY LAYER ([llength $data_nets] routed signal nets of two or more pins, fitted)"
say [format "%-6s %10s %10s %10s %10s %10s %7s %10s %10s %7s" layer "routed um" "global um" "est ohm/um" "rules" "ext ohm/um" ratio "est fF/um" "ext fF/um" ratio]
set index 0
foreach layer $layers {
    lassign [dict get $layer_rc $layer] r c
    set r_ext [lindex $r_fit $index]
    set c_ext [lindex $c_fit $index]
    set global_um 0
    if {[dict exists $global_total $layer]} { set global_um [dict get $global_total $layer] }
    if {![dict exists $rules_ohms $layer]} { stop "$layer has no resistance in $rules_file" }
    say [format "%-6s %10.0f %10.0f %10.2f %10.2f %10.2f %7.3f %10.4f %10.4f %7.3f" $layer \
        [dict get $routed_total $layer] $global_um $r [dict get $rules_ohms $layer] $r_ext [expr {$r_ext / $r}] \
        $c $c_ext [expr {$c_ext / $c}]]
    incr index
}
set cuts [join [lmap {via ohms} $via_ohms { format "%s %.1f" $via $ohms }] ", "]
say [format "via: fitted %.2f ohm and %.4f fF a via; estimate ohms by cut layer: %s" \
    [lindex $r_fit end] [lindex $c_fit end] $cuts]

# NET CAPACITANCE BY LENGTH
# Ratios of extracted to estimated wire capacitance, net by net. The estimate
# on routed lengths is the platform's values over the routed wires.

set scene [sta::cmd_scene]
foreach object [get_nets *] { set timer_net([plain [get_full_name $object]]) $object }
proc wire_farads {net} { expr {[$::timer_net($net) wire_capacitance $::scene max] * 1e15} }
set bins {0 2 5 10 20 50 1e9}

set clock_routed {}
foreach net $clock_nets {
    if {[dict exists $routed $net] && [lindex [dict get $routed $net] 0] > 0} {
        if {![dict exists $extracted $net]} { stop "clock net $net is not in the SPEF" }
        lappend clock_routed $net
    }
}
if {[llength $clock_routed] == 0} { stop "no routed clock nets" }
set measured [concat $data_nets $clock_routed]

estimate_parasitics -placement
foreach net $measured { set placed_farads($net) [wire_farads $net] }
estimate_parasitics -global_routing
foreach net $measured { set global_farads($net) [wire_farads $net] }

say "" "NET CAPACITANCE BY ROUTED LENGTH (median ratio, extracted over estimate)"
say [format "%-12s %7s %10s %10s %10s %12s" "length um" nets "ext fF" placement "global" "routed wires"]
foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
    set placement {}
    set route {}
    set wires {}
    set sum 0.0
    foreach net $data_nets {
        lassign [dict get $routed $net] total pins vias by_layer
        if {$total < $low || $total >= $high} continue
        set farads [lindex [dict get $extracted $net] 0]
        set sum [expr {$sum + $farads}]
        set on_wires 0.0
        foreach layer $layers { set on_wires [expr {$on_wires + [dict get $by_layer $layer] * [lindex [dict get $layer_rc $layer] 1]}] }
        if {$placed_farads($net) > 0} { lappend placement [expr {$farads / $placed_farads($net)}] }
        if {$global_farads($net) > 0} { lappend route [expr {$farads / $global_farads($net)}] }
        if {$on_wires > 0} { lappend wires [expr {$farads / $on_wires}] }
    }
    if {[llength $wires] == 0} { stop "no nets from $low to $high um" }
    say [format "%-12s %7d %10.3f %10.3f %10.3f %12.3f" "$low-$high" [llength $wires] [expr {$sum / [llength $wires]}] \
        [median $placement] [median $route] [median $wires]]
}

set sums {0.0 0.0 0.0 0.0}
foreach net $clock_routed {
    lassign [dict get $routed $net] total pins vias by_layer
    set on_wires 0.0
    foreach layer $layers { set on_wires [expr {$on_wires + [dict get $by_layer $layer] * [lindex [dict get $layer_rc $layer] 1]}] }
    set sums [lmap sum $sums value [list [lindex [dict get $extracted $net] 0] $placed_farads($net) $global_farads($net) $on_wires] {
        expr {$sum + $value}
    }]
}
lassign $sums farads placement route wires
say [format "%-12s %7d %10.3f %10.3f %10.3f %12.3f  (ratio of totals)" "clock nets" [llength $clock_routed] \
    [expr {$farads / [llength $clock_routed]}] [expr {$farads / $placement}] [expr {$farads / $route}] [expr {$farads / $wires}]]

# HOLD ON A SAMPLE OF ENDPOINTS
# Two samples: the worst endpoints under extraction, as sign-off sees them,
# and under the global route estimate, as the repair saw them. Each is timed
# under all three parasitics.

read_spef $spef_file
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { stop "no parasitic annotation summary" }
set unannotated {}
foreach line [split $annotation \n] {
    set pin [get_pins -quiet [lindex $line 0]]
    if {[llength $pin] != 1} continue
    # Tie cells and outputs left open have no routed net.
    if {[string match TIE* [get_property [$pin instance] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] < 2} continue
    lappend unannotated [get_full_name $pin]
}
if {[llength $unannotated]} { stop "[llength $unannotated] drivers have no parasitics, first [lindex $unannotated 0]" }

set extracted_worst [sta::worst_slack_cmd min]
set sample(extraction) [worst_endpoints $sample_size]
estimate_parasitics -global_routing
set sample(global) [worst_endpoints $sample_size]
set pins [lsort -unique [concat $sample(extraction) $sample(global)]]
set timed(global) [time_endpoints $pins $work_dir/estimate_${mode}_global.json]
estimate_parasitics -placement
set timed(placement) [time_endpoints $pins $work_dir/estimate_${mode}_placement.json]
read_spef $spef_file
if {abs([sta::worst_slack_cmd min] - $extracted_worst) > 1e-3} { stop "the extraction read again times differently" }
set timed(extraction) [time_endpoints $pins $work_dir/estimate_${mode}_extraction.json]

foreach kind {extraction global} {
    set names [lmap pin $sample($kind) { plain [get_full_name $pin] }]
    if {[llength $names] != $sample_size} { stop "the $kind sample has [llength $names] endpoints, not $sample_size" }
    foreach estimate {global placement} {
        say "" "HOLD, worst $sample_size endpoints under [expr {$kind eq "global" ? "the global route estimate" : "extraction"}]: $estimate estimate less extraction, ps"
        say [format "%-22s %9s %9s %9s %9s" figure mean "95th pct" least greatest]
        set figures {slack "data path" "data wires" "launch clock" "capture clock" "pessimism removed" "check margin" "capture less launch"}
        foreach figure $figures position {0 1 2 3 4 5 6 7} {
            set differences {}
            foreach name $names {
                foreach set [list $estimate extraction] {
                    if {![dict exists $timed($set) $name]} { stop "no $set path to $name" }
                }
                set estimated [dict get $timed($estimate) $name]
                set actual [dict get $timed(extraction) $name]
                lappend estimated [expr {[lindex $estimated 4] - [lindex $estimated 3]}]
                lappend actual [expr {[lindex $actual 4] - [lindex $actual 3]}]
                lappend differences [expr {[lindex $estimated $position] - [lindex $actual $position]}]
            }
            lassign [spread $differences] mean high low top
            say [format "%-22s %9.2f %9.2f %9.2f %9.2f" $figure $mean $high $low $top]
        }
        set slacks [lmap name $names { lindex [dict get $timed(extraction) $name] 0 }]
        lassign [spread $slacks] mean high low top
        say [format "extracted slack: mean %.2f, least %.2f, greatest %.2f ps" $mean $low $top]
    }
}

set channel [open $report_file w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
