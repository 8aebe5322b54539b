# ABSTRACT
set corner $::env(VIEW_CORNER)
if {$corner eq "lef"} {
  read_db $::env(LAYOUT_IN)
  write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_OUT)
  exit
}

# LIBERTY AT ONE CORNER
# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_IN)

# With the tree built the clocks are propagated, so the view carries the
# lane's own insertion delay for the top's tree to balance against.
set routed [expr {[info exists ::env(VIEW_ROUTED)] && $::env(VIEW_ROUTED)}]
set ::clock_tree_built $routed
read_sdc $::env(LAYOUT_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
# A routed lane is extracted at this corner alone; a placed one is estimated.
# Timing sees the extracted wires only once they are read back as SPEF, and
# without that the view carried the lane's clock trees without their wires.
if {$routed} {
  set spef [file rootname $::env(LAYOUT_OUT)].spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name "[[ord::get_db_block] getName]_$corner" $::env(LAYOUT_OUT)
