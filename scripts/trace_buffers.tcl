proc stop {message} {
    puts "trace_buffers: $message"
    exit 1
}

proc plain {name} {
    regsub -all {\\(.)} $name {\1} name
    return $name
}

proc write_lines {file lines} {
    set channel [open $file w]
    if {[llength $lines]} { puts $channel [join $lines \n] }
    close $channel
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc um {value} {
    format %.3f [expr {double($value) / $::microns}]
}

# Name of an odb pin: inst/pin, or the port's own name.
proc term_name {term} {
    if {[string match *dbBTerm $term]} { return [plain [$term getName]] }
    return [plain "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

# INPUTS

set database $::env(TRACE_DB)
set spef_file $::env(TRACE_SPEF)
set sdc_file $::env(TRACE_SDC)
set out_dir $::env(TRACE_DATA)
set repair_names $::env(TRACE_REPAIR_NAMES)
set hold_names $::env(TRACE_HOLD_NAMES)
set held_names $::env(TRACE_HELD_NAMES)
if {![info exists ::env(HOLD_SLACK_MARGIN)]} { stop "HOLD_SLACK_MARGIN is not set" }

foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES) $database $spef_file $sdc_file \
        $::env(LAYER_PARASITICS_FILE) $::env(FASTROUTE_TCL)] {
    if {![file readable $file]} { stop "missing input $file" }
}
file mkdir $out_dir

# DESIGN, BOTH CORNERS

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $database
read_spef $spef_file

# The flow reads the constraints without a sign-off mode, which gives func.
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $sdc_file }
if {[regexp -nocase {error} $sdc_messages]} {
    puts $sdc_messages
    stop "the constraints did not read cleanly"
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# CELLS

set lines {}
set lanes {}
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set name [plain [$inst getName]]
    lappend lines [join [list $name [$master getName] [$master getType] $x $y] \t]
    if {[$master isBlock]} {
        set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$master getName] eq "skew_lane"} {
            lappend lanes $name $outline
        } else {
            lappend memories $name $outline
        }
    }
}
write_lines $out_dir/cells.tsv $lines
if {[llength $lanes] != 16} { stop "[expr {[llength $lanes] / 2}] lanes found, 8 expected" }

# FLOORPLAN
# The band's lower edge is the core's upper edge less the band height.

set core [$block getCoreArea]
set die [$block getDieArea]
set lines [list [join [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \t]]
lappend lines [join [list core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \t]
lappend lines [join [list band_bottom [format %.3f [expr {[$core yMax] / double($microns) - $::env(BAND_HEIGHT)}]]] \t]
foreach {name outline} $lanes {
    lappend lines [join [concat lane $name [lmap value $outline { um $value }]] \t]
}
foreach {name outline} $memories {
    lappend lines [join [concat sram $name [lmap value $outline { um $value }]] \t]
}

source $::env(LAYER_PARASITICS_FILE)
lappend lines [join [list max_wire_length [format %.3f [expr {[rsz::find_max_wire_length] * 1e6}]]] \t]
lappend lines [join [list hold_margin $::env(HOLD_SLACK_MARGIN)] \t]
write_lines $out_dir/floorplan.tsv $lines

# ROUTED NETS
# Wire lengths by layer come from the routed segments. A segment counts as
# over a lane or an SRAM where it lies more than a margin inside its outline,
# so the stub that lands on a pin at the edge does not count.

set margin [expr {2 * $microns}]
foreach kind {lanes memories} {
    set inner($kind) {}
    foreach {name outline} [set $kind] {
        lassign $outline x0 y0 x1 y1
        lappend inner($kind) [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]]
    }
}

proc over_blocks {kind xa ya xb yb} {
    global inner
    set length 0
    foreach box $inner($kind) {
        lassign $box x0 y0 x1 y1
        if {$xa == $xb} {
            if {$xa <= $x0 || $xa >= $x1} continue
            set low [expr {max(min($ya, $yb), $y0)}]
            set high [expr {min(max($ya, $yb), $y1)}]
        } else {
            if {$ya <= $y0 || $ya >= $y1} continue
            set low [expr {max(min($xa, $xb), $x0)}]
            set high [expr {min(max($xa, $xb), $x1)}]
        }
        if {$high > $low} { incr length [expr {$high - $low}] }
    }
    return $length
}

proc pin_place {term} {
    set box [$term getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_ops [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set lines {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set terms [concat [$net getITerms] [$net getBTerms]]
    if {[llength $terms] == 0} continue
    set by_layer {}
    set over 0
    set over_memory 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set previous {}
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op in $path_ops} {
                set previous {}
                set layer [[$decoder getLayer] getName]
            } elseif {$op in $point_ops} {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous]} {
                    lassign $previous xa ya
                    lassign $point xb yb
                    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
                    dict incr by_layer $layer $length
                    incr over [over_blocks lanes $xa $ya $xb $yb]
                    incr over_memory [over_blocks memories $xa $ya $xb $yb]
                }
                set previous $point
            } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                set layer [[$decoder getLayer] getName]
            }
        }
        odb::delete_dbWireDecoder $decoder
    }
    set routed 0
    set layers {}
    foreach layer [lsort [dict keys $by_layer]] {
        set routed [expr {$routed + [dict get $by_layer $layer]}]
        lappend layers "$layer:[um [dict get $by_layer $layer]]"
    }
    set pins {}
    foreach term $terms {
        if {[string match *dbBTerm $term]} {
            set direction [expr {[$term getIoType] eq "INPUT" ? "out" : "in"}]
            set kind port
        } else {
            set direction [expr {[$term isOutputSignal] ? "out" : "in"}]
            set kind cell
        }
        lappend pins [join [concat $kind [term_name $term] $direction [pin_place $term]] ,]
    }
    lappend lines [join [list [plain [$net getName]] [$net getSigType] [um $routed] [join $layers " "] [um $over] [um $over_memory] [join $pins " "]] \t]
}
write_lines $out_dir/nets.tsv $lines

# HOLD ENDPOINTS AT THE FAST CORNER
# Every timing endpoint that a hold buffer reaches, with its worst hold path.

set lines {}
set endpoints {}
foreach cell [get_cells -quiet $hold_names] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set reached {}
    foreach pin [get_fanout -from $output -endpoints_only -flat] {
        set name [plain [get_full_name $pin]]
        lappend reached $name
        dict set endpoints $name $pin
    }
    lappend lines [join [list [plain [get_full_name $cell]] [join $reached " "]] \t]
}
write_lines $out_dir/hold_reach.tsv $lines
if {[dict size $endpoints] == 0} { stop "no endpoint is reached by a cell named $hold_names" }

set hold_file $out_dir/hold_paths.json
report_checks -path_delay min -corner fast -to [dict values $endpoints] -endpoint_path_count 1 \
    -group_path_count 1000000 -format json > $hold_file


# REPAIR BUFFERS TAKEN OUT
# The slew, load and length buffers are removed and the design is routed
# globally again, so each of their nets is seen whole, from its original
# driver to its original loads, as repair after global routing saw it.

set repair_cells {}
foreach inst [$block getInsts] {
    if {[matches_any [plain [$inst getName]] $repair_names]} { lappend repair_cells $inst }
}
set roots {}
set lines {}
foreach inst $repair_cells {
    set source $inst
    while {1} {
        set input ""
        foreach iterm [$source getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        set driver [driver_of [$input getNet]]
        if {$driver eq ""} { stop "no driver ahead of [$inst getName]" }
        if {[string match *dbBTerm $driver] || ![matches_any [plain [[$driver getInst] getName]] $repair_names]} break
        set source [$driver getInst]
    }
    dict set roots [term_name $driver] $driver
    lappend lines [join [list [plain [$inst getName]] [term_name $driver]] \t]
}
write_lines $out_dir/repair_roots.tsv $lines

# The bad input keeps one more load of its own.
if {[info exists ::env(TRACE_EXTRA_KEPT)]} {
    foreach name $::env(TRACE_EXTRA_KEPT) { set_dont_touch [get_cells $name] }
}

# The layout tool moves no pin of a dont_touch cell to another net, so a
# repair buffer that drives a kept port buffer stays in. Kept cells of the
# held names are released for this session only and kept again once the
# buffers are out. Any other kept load still stops the trace.
set released {}
set lines {}
foreach inst $repair_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            set name [plain [$cell getName]]
            if {$cell eq $inst || ![$cell isDoNotTouch] || ![matches_any $name $held_names]} continue
            if {![dict exists $released $name]} { dict set released $name [$cell getName] }
            lappend lines [join [list $name [plain [$inst getName]]] \t]
        }
    }
}
write_lines $out_dir/released.tsv $lines
if {[dict size $released]} {
    unset_dont_touch [get_cells [dict values $released]]
}

if {[llength $repair_cells]} {
    remove_buffers [get_cells [lmap inst $repair_cells { $inst getName }]]
}
if {[dict size $released]} {
    set_dont_touch [get_cells [dict values $released]]
}
set left {}
foreach inst [$block getInsts] {
    if {[matches_any [plain [$inst getName]] $repair_names]} { lappend left [plain [$inst getName]] }
}
if {[llength $left]} { stop "[llength $left] repair buffers were not removed: [lrange $left 0 9]" }

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30
estimate_parasitics -global_routing

set root_nets {}
foreach {name driver} $roots {
    lappend root_nets $name [$driver getNet]
}
set length_file $out_dir/unbuffered_lengths.csv
with_output_to_variable ignored {
    report_wire_length -net [get_nets [lmap {name net} $root_nets { $net getName }]] -global_route -verbose -file $length_file
}

set scene [lindex [sta::scenes] 0]
set lines {}
foreach {name net} $root_nets {
    set timer_net [get_nets [$net getName]]
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set pin [expr {[string match *dbBTerm $term] ? [get_ports [$term getName]] : [get_pins [term_name $term]]}]
        set slew [get_property $pin slew_max]
        lappend pins "[term_name $term]:[format %.2f $slew]"
    }
    set farads [expr {[$timer_net capacitance $scene max] * 1e15}]
    lappend lines [join [list $name [plain [$net getName]] [format %.3f $farads] [join $pins " "]] \t]
}
write_lines $out_dir/unbuffered_nets.tsv $lines

report_check_types -max_slew -max_capacitance -max_fanout -violators -corner slow > $out_dir/unbuffered_violators.txt

puts "trace_buffers: [llength $repair_cells] repair buffers from [dict size $roots] drivers, [dict size $endpoints] hold endpoints, [dict size $released] kept loads released"
