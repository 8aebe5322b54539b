source $::env(PROJECT_DIR)/flow/skew_tracker/port_buffers.tcl

# DEAD SCAN OUTPUT BUFFERS
# Stitching moves each scan output port onto its chain's last flop, and the
# synthesized buffer that drove the port low keeps no load. Repair keeps
# port buffers, so such a buffer and its tie are taken out here.
set block [ord::get_db_block]
set dead {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set out_net [[$inst findITerm Y] getNet]
  if {$out_net ne "NULL" && ([llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 0)} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend dead [list $inst $out_net $in_net]
    }
  }
}
set tie_nets {}
foreach entry $dead {
  lassign $entry inst out_net in_net
  odb::dbInst_destroy $inst
  if {$out_net ne "NULL"} {
    odb::dbNet_destroy $out_net
  }
  dict set tie_nets [$in_net getName] $in_net
}
dict for {name net} $tie_nets {
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 502 "[llength $dead] buffers of scan outputs left without a load taken out"

# PORT BUFFERS
# Timing-driven global placement once took out some of the port buffers that
# the flow had just inserted, as if they were inner buffers, and left those
# ports wired straight to logic. Any such port gets its buffer back beside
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
