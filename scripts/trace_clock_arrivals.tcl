set corner $::env(TRACE_CORNER)
set libraries $::env([string toupper $corner]_LIB_FILES)
foreach lib $libraries { read_liberty $lib }
read_db $::env(TRACE_DB)
read_spef $::env(TRACE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

# Each register's clock pin and each lane clock pin, early and late, from
# the clk_core pin, in ps.
proc clock_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
            dict lappend found "$clock $side" [expr {[$path arrival] * 1e12}]
        }
        $paths finish
    }
    return $found
}

set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks [[$inst getMaster] getName] }
}
set pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] ref_name] in $blocks} continue
    lappend pins top_register $pin
}
foreach lane [get_cells -filter "ref_name == skew_lane" *] {
    foreach clock {clk_core clk_half clk_quarter} {
        lappend pins lane_pin [get_pins [get_full_name $lane]/$clock]
    }
}
if {[llength $pins] < 50} { puts "trace_clock_arrivals: [expr {[llength $pins] / 2}] clock pins found"; exit 1 }

set channel [open $::env(LAYOUT_OUT) w]
foreach {kind pin} $pins {
    dict for {key times} [clock_arrivals $pin] {
        lassign $key clock side
        set time [expr {$side eq "min" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
        puts $channel [join [list $kind [get_full_name $pin] $corner $clock $side [format %.2f $time]] \t]
    }
}
close $channel
