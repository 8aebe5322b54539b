# The patched RTL's netlist is read on its own, and the fan-in cone of each
# changed endpoint is written out as commands that the ECO stage sources.
# A cone stops at registers, macros, lanes and ports, whose names are the
# same in the routed top.
source $::env(PROJECT_DIR)/eco/endpoints.tcl
source $::env(PROJECT_DIR)/eco/signatures.tcl

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design skew_tracker
set block [ord::get_db_block]

# CONES
set net_names {}
set cells {}
set leaves {}
set roots {}
set cone_nets {}

proc eco_net_name {net} {
  global net_names
  set name [$net getName]
  if {![dict exists $net_names $name]} {
    dict set net_names $name "eco_net_[dict size $net_names]"
  }
  return [dict get $net_names $name]
}

proc walk_cone {net} {
  global cells leaves
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [eco_net_name $net]
    if {[dict exists $leaves $name]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        utl::error FLW 701 "net [$net getName] has no driver in the patched netlist"
      }
      dict set leaves $name [list port [[lindex $bterms 0] getName]]
      continue
    }
    set inst [$driver getInst]
    if {[is_boundary $inst]} {
      dict set leaves $name [list pin [$inst getName] [[$driver getMTerm] getName]]
      continue
    }
    set cell "eco_[string trim [$inst getName] {_\\}]"
    if {[dict exists $cells $cell]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs [[$iterm getMTerm] getName] [eco_net_name $pin_net]
        lappend pending $pin_net
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs [[$iterm getMTerm] getName] [eco_net_name $pin_net]
        dict set ::cone_nets [eco_net_name $pin_net] $pin_net
      }
    }
    dict set cells $cell [list [[$inst getMaster] getName] $inputs $outputs]
  }
}

foreach {pattern pin} $eco_endpoints {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    lappend roots [list [$inst getName] $pin [eco_net_name $net]]
    walk_cone $net
    incr found
  }
  if {$found == 0} {
    utl::error FLW 702 "no endpoint matches $pattern in the patched netlist"
  }
}

# A leaf's net may also be an inner net of a cone when synthesis used a
# register output directly, so every leaf is written before any cell.
set out [open $::env(ECO_CONES) w]
foreach {name leaf} $leaves {
  puts $out [list eco_leaf $name {*}$leaf]
}
foreach {cell entry} $cells {
  puts $out [list eco_cell $cell {*}$entry]
}
foreach root $roots {
  puts $out [list eco_endpoint {*}$root]
}
foreach {name net} $cone_nets {
  puts $out [list eco_signature $name [format %llx [net_signature $net]]]
}
close $out
utl::info FLW 703 "[llength $roots] endpoints, [dict size $cells] cells and [dict size $leaves] leaves in their cones"
