# SLOW CORNER
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# WORST AND TOTAL SLACK BY CLOCK
set worst {}
set total {}
foreach clock [all_clocks] {
  dict set worst [get_name $clock] 1e9
  dict set total [get_name $clock] 0.0
}
foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  set clock [get_property $path endpoint_clock]
  if {$clock ne ""} {
    set name [get_name $clock]
    dict set worst $name [expr {min([dict get $worst $name], [get_property $path slack])}]
  }
}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 0]
foreach path $paths {
  set clock [get_property $path endpoint_clock]
  if {$clock eq ""} {
    continue
  }
  set name [get_name $clock]
  set slack [get_property $path slack]
  dict set total $name [expr {[dict get $total $name] + $slack}]
}

set handle [open $::env(LAYOUT_OUT) w]
dict for {name value} $worst {
  if {$value > 1e8} {
    continue
  }
  puts $handle [format "clock %-12s wns_ps %9.1f tns_ps %12.1f" $name $value [dict get $total $name]]
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set microns [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $microns / $microns}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  incr cells
}
puts $handle [format "design cells %d cell_area_um2 %.1f core_area_um2 %.1f utilization_pct %.1f" \
  $cells $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]
puts $handle ""
close $handle

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(LAYOUT_OUT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(LAYOUT_OUT)

# CONGESTION
# A global route on the placed cells, kept apart from the flow's own.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set congestion_file [file rootname $::env(LAYOUT_OUT)]_congestion.rpt
global_route -allow_congestion -congestion_report_file $congestion_file

set over 0
if {[file exists $congestion_file]} {
  set handle [open $congestion_file]
  set over [regexp -all {violation type} [read $handle]]
  close $handle
}
set handle [open $::env(LAYOUT_OUT) a]
puts $handle "congestion gcells_over_capacity $over"
close $handle
