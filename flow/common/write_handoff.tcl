set view $::env(HANDOFF_VIEW)
set output $::env(LAYOUT_OUT)

proc read_corner_libraries {corner {scene ""}} {
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    if {$scene eq ""} {
      read_liberty $lib
    } else {
      read_liberty -corner $scene $lib
    }
  }
}

# Extracts the routed wires and hands them to the timer at every corner.
# The kit has one set of extraction rules, so one SPEF serves each corner.
proc read_extracted_wires {spef corners} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $corners {
    if {[llength $corners] == 1} {
      read_spef $spef
    } else {
      read_spef -corner $corner $spef
    }
  }
}

# ABSTRACT AND NETLISTS
if {$view eq "abstract"} {
  read_db $::env(LAYOUT_IN)
  write_abstract_lef -bloat_occupied_layers $output
  exit
}
if {$view eq "netlist"} {
  read_db $::env(LAYOUT_IN)
  write_verilog $output
  write_verilog -include_pwr_gnd [file rootname $output]_pg.v
  exit
}

# STAND-ALONE CONSTRAINTS FOR ONE MODE
# The project's constraints take their port delays from the timing procedures of the
# sign-off command, which counts them from the register nearest the mean clock
# arrival. The constraints are read here with those procedures on the routed layout
# at all three corners, and the timer writes them back with that register as
# each delay's reference pin, so the written file needs none of them.
if {$view eq "sdc"} {
  set corners {slow typical fast}
  define_corners {*}$corners
  foreach corner $corners {
    read_corner_libraries $corner $corner
  }
  read_db $::env(LAYOUT_IN)
  read_extracted_wires [file rootname $output].spef $corners
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 6 $output
  file delete [file rootname $output].spef

  # The timer names the first corner's library in each driving cell. That
  # name is taken out, so a session with one corner loaded finds the cell in
  # its own library.
  set handle [open $output]
  set text [read $handle]
  close $handle
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set handle [open $output w]
  puts -nonewline $handle $text
  close $handle
  exit
}

# TIMING VIEW AT ONE CORNER
# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
if {$view ne "liberty"} {
  error "write_handoff.tcl: unknown view '$view'"
}
set corner $::env(VIEW_CORNER)
read_corner_libraries $corner
read_db $::env(LAYOUT_IN)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_extracted_wires [file rootname $output].spef [list $corner]
write_timing_model -library_name "[[ord::get_db_block] getName]_$corner" $output
