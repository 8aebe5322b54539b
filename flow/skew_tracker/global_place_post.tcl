source $::env(PROJECT_DIR)/flow/skew_tracker/port_buffers.tcl

# PORT BUFFERS
# Timing-driven global placement takes out some of the port buffers that the
# flow has just inserted, as if they were inner buffers, and leaves those
# ports wired straight to logic. Each such port gets its buffer back beside
# its pin, and the new buffers are kept from later repairs, which would take
# them out again.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set names {}
foreach bterm [unbuffered_ports] {
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double($microns)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double($microns)}]
  set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [[$bterm getNet] getName] \
    -location [list $x $y] -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
  lappend names [$bterm getName]
}
utl::info FLW 501 "[llength $names] ports got their buffer back: [lrange $names 0 4][expr {[llength $names] > 5 ? " ..." : ""}]"
source $::env(PROJECT_DIR)/flow/skew_tracker/spare_cells.tcl
