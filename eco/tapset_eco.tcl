proc read_extracted_wires {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_slack {label} {
  foreach corner {slow fast} {
    set figures {}
    foreach delay {max min} {
      set worst 1e9
      foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      lappend figures $worst
    }
    utl::info FLW 711 [format "%s, %s corner: setup %.1f ps, hold %.1f ps" $label $corner {*}$figures]
  }
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

source $::env(PROJECT_DIR)/eco/signatures.tcl

# DESIGN
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

read_extracted_wires $::env(RESULTS_DIR)/eco_before.spef
report_slack "before the ECO"

# START STATE
# Each net's pins are noted, so that only what the ECO touched is routed
# again.
remove_fillers
set net_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
}

global_route -start_incremental

# PATCHED CONES
set leaves {}
set cells {}
set endpoints {}
set new_signatures {}
proc eco_leaf {net args} {
  dict set ::leaves $net $args
}
proc eco_cell {name master inputs outputs} {
  dict set ::cells $name [list $master $inputs $outputs]
}
proc eco_endpoint {inst pin net} {
  lappend ::endpoints [list $inst $pin $net]
}
proc eco_signature {net value} {
  dict set ::new_signatures $net [expr 0x$value]
}
source $::env(ECO_CONES)

set driving_cell {}
foreach {name entry} $cells {
  foreach {pin net_name} [lindex $entry 2] {
    dict set driving_cell $net_name $name
  }
}

# An endpoint keeps the buffers that serve it alone, hold buffers in front
# of an SRAM pin for example. The new cone drives the first of them, and the
# nets of that chain carry the new function, so nothing else may join them.
set chain_nets {}
proc endpoint_input {iterm} {
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      return $iterm
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $iterm
    }
    dict set ::chain_nets [$net getName] 1
    set iterm [$inst findITerm A]
  }
}

# EQUAL NETS
# Every net of the endpoints' old cones gets a signature from the same
# stimulus as the patched netlist. A patched net whose signature one of them
# shares is taken from the routed top instead of being built again, which
# keeps the patch to the logic that really changed. Equivalence of the final
# netlist with the patched RTL proves each such choice.
set heads {}
set old_functions {}
foreach entry $endpoints {
  lassign $entry inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 716 "endpoint $inst_name is missing in the routed top"
  }
  set endpoint_iterm [$inst findITerm $pin]
  lappend old_functions [net_signature [$endpoint_iterm getNet]]
  lappend heads [endpoint_input $endpoint_iterm]
}
set old_nets_by_signature {}
foreach name [array names sig] {
  if {![dict exists $chain_nets $name]} {
    dict lappend old_nets_by_signature $sig($name) $name
  }
}

# The cells to build are found from each endpoint back, up to leaves and to
# nets that the routed top already has.
set needed {}
set cuts {}
set changed_endpoints {}
set pending {}
foreach entry $endpoints head $heads old_function $old_functions {
  lassign $entry inst_name pin net_name
  set value [dict get $new_signatures $net_name]
  if {$value == $old_function} {
    utl::info FLW 725 "$inst_name/$pin keeps its function"
    continue
  }
  lappend changed_endpoints [list $head $net_name]
  if {[dict exists $old_nets_by_signature $value]} {
    dict set cuts $net_name [dict get $old_nets_by_signature $value]
  } else {
    lappend pending [dict get $driving_cell $net_name]
  }
}
while {[llength $pending]} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $needed $name]} {
    continue
  }
  dict set needed $name 1
  foreach {pin net_name} [lindex [dict get $cells $name] 1] {
    if {[dict exists $leaves $net_name]} {
      continue
    }
    set value [dict get $new_signatures $net_name]
    if {[dict exists $old_nets_by_signature $value]} {
      dict set cuts $net_name [dict get $old_nets_by_signature $value]
      continue
    }
    lappend pending [dict get $driving_cell $net_name]
  }
}
utl::info FLW 726 "[dict size $needed] of [dict size $cells] patched cells are new, [dict size $cuts] nets are taken from the routed top"

# A leaf is the output of a register, macro or lane, or an input port.
# Buffers may carry it further, so the copy whose driver lies nearest the
# cell is taken, counting each of its loads as 5 um more, because the router
# lays the whole net again. Port nets themselves meet only their port
# buffer, and no copy is taken from an endpoint's own chain.
proc leaf_start {leaf} {
  set kind [lindex $leaf 0]
  if {$kind eq "port"} {
    set bterm [$::block findBTerm [lindex $leaf 1]]
    if {$bterm eq "NULL"} {
      utl::error FLW 712 "port [lindex $leaf 1] is missing in the routed top"
    }
    return [$bterm getNet]
  }
  lassign $leaf kind name pin
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 713 "register or macro $name is missing in the routed top"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_[string map {. _ $ _ \\ {} \[ _ \] _} $name]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc copies_of {nets} {
  set copies {}
  set pending $nets
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $::chain_nets [$net getName]]} {
      continue
    }
    if {[llength [$net getBTerms]] == 0} {
      lappend copies $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  if {[llength $copies] == 0} {
    utl::error FLW 714 "no copy of [[lindex $nets 0] getName] to connect to"
  }
  return $copies
}

proc nearest_copy {copies point} {
  lassign $point x y
  set best ""
  set best_distance 1e18
  foreach net $copies {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [inst_centre [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y) + 5000 * ([llength [$net getITerms]] - 1)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc existing_copies {net_name} {
  if {[dict exists $::leaves $net_name]} {
    return [copies_of [list [leaf_start [dict get $::leaves $net_name]]]]
  }
  return [copies_of [lmap name [dict get $::cuts $net_name] {$::block findNet $name}]]
}

# NEW CELLS
set new_nets {}
foreach name [dict keys $needed] {
  lassign [dict get $cells $name] master_name inputs outputs
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 715 "cell $name exists already in the routed top"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  foreach {pin net_name} [concat $inputs $outputs] {
    if {[dict exists $leaves $net_name] || [dict exists $cuts $net_name]} {
      continue
    }
    if {![dict exists $new_nets $net_name]} {
      dict set new_nets $net_name [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect [dict get $new_nets $net_name]
  }
}

# ENDPOINTS
set old_nets {}
foreach entry $changed_endpoints {
  lassign $entry iterm net_name
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  if {[dict exists $new_nets $net_name]} {
    $iterm connect [dict get $new_nets $net_name]
  } else {
    $iterm connect [nearest_copy [existing_copies $net_name] [inst_centre [$iterm getInst]]]
  }
}

# PLACES
# Each new cell starts at the endpoint that its output reaches first, and
# then moves to the mean of the pins it connects, a few rounds over, before
# legalization. Leaves and taken nets join at the copy nearest the start.
set place {}
foreach entry $changed_endpoints {
  lassign $entry iterm net_name
  if {![dict exists $new_nets $net_name]} {
    continue
  }
  set point [inst_centre [$iterm getInst]]
  set pending [list [dict get $driving_cell $net_name]]
  while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $place $name]} {
      continue
    }
    dict set place $name $point
    foreach {pin input} [lindex [dict get $cells $name] 1] {
      if {[dict exists $new_nets $input]} {
        lappend pending [dict get $driving_cell $input]
      }
    }
  }
}

foreach name [dict keys $needed] {
  set inst [$block findInst $name]
  foreach {pin net_name} [lindex [dict get $cells $name] 1] {
    if {![dict exists $new_nets $net_name]} {
      [$inst findITerm $pin] connect [nearest_copy [existing_copies $net_name] [dict get $place $name]]
    }
  }
}

for {set round 0} {$round < 10} {incr round} {
  foreach name [dict keys $needed] {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $place [$other_inst getName]]} {
          lassign [dict get $place [$other_inst getName]] x y
        } else {
          lassign [inst_centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set place $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach name [dict keys $needed] {
  set inst [$block findInst $name]
  lassign [dict get $place $name] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# DEAD LOGIC
# Cells of the old cones that now drive nothing are removed, back to the
# registers.
set removed {}
set pending $old_nets
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {[is_boundary $inst] || [$inst isFixed]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      incr used
    }
  }
  if {$used} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend pending {*}[lsort -unique $inputs]
}
utl::info FLW 718 "[dict size $needed] cells added, [llength $removed] cells removed"
foreach name $removed {
  utl::info FLW 719 "removed $name"
}

# LEGALIZE
# Every cell of the routed top is locked, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $needed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name [dict keys $needed] {
  set inst [$block findInst $name]
  lassign [dict get $place $name] x y
  lassign [inst_centre $inst] placed_x placed_y
  utl::info FLW 720 [format "%s %s at %.2f %.2f, %.2f um from its ideal place" $name [[$inst getMaster] getName] \
    [expr {$placed_x / 1000.0}] [expr {$placed_y / 1000.0}] [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0}]]
}

# REROUTE
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  set touched [expr {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne $pins}]
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
    utl::info FLW 721 "route again [$net getName]"
  }
}
utl::info FLW 722 "$rerouted nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
  if {$violations > 0} {
    utl::error FLW 723 "the router left $violations violations after the ECO"
  }
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULT
read_extracted_wires $::env(RESULTS_DIR)/eco_after.spef
report_slack "after the ECO"
foreach entry $endpoints {
  lassign $entry inst_name pin
  set pin_name "$inst_name/$pin"
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [find_timing_paths -to [get_pins $pin_name] -path_delay $delay -corner $corner]
      if {[llength $path]} {
        utl::info FLW 724 [format "%s %s %s slack %.1f ps" $pin_name $corner $delay [get_property $path slack]]
      }
    }
  }
}
report_checks -path_delay min -corner fast -format end -group_path_count 5 -digits 1
report_checks -path_delay max -corner slow -format end -group_path_count 5 -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
