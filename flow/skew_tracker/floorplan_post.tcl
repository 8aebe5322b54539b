source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl
source $::env(LAYOUT_TOOL_SETTINGS)

# LEVEL SYNCHRONIZERS OFF THE CHAINS
# The level synchronizers take rst_n and s_axi_aresetn without an asynchronous
# pin, so the swap made them scan flops. They go back to plain flops, like the
# reset synchronizers beside them, so that no chain can end on a first stage.
set unswapped 0
foreach inst [$block getInsts] {
  if {![string match {*u_sync_*} [$inst getName]]} {
    continue
  }
  if {![regexp {^SDFHx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set plain_master [$db findMaster "DFFHQNx${drive}_ASAP7_75t_${flavour}"]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set plain_inst [odb::dbInst_create $block $plain_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$plain_inst findITerm $pin] connect $net
    }
  }
  incr unswapped
}
if {$unswapped != 8} {
  utl::error FLW 523 "$unswapped level synchronizer flops found, 8 expected"
}
utl::info FLW 524 "level synchronizers: $unswapped flops kept off the scan chains"

# SRAM WRITE MASK TIES
# The flow gives every tied pin a tie cell of its own, which is 64 for the
# write mask of each accumulator SRAM. Those pins lie within 9 um of each
# other on the SRAM's edge, so each group of 16 adjacent mask bits shares one
# tie. Repair would give each pin its own tie again, so the shared ties and
# their nets are kept from it.
set mask_group 16
set groups {}
foreach inst [$block getInsts] {
  if {![string match TIEHI* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm H] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  if {![[[$load getInst] getMaster] isBlock] || ![regexp {^wmask_in\[(\d+)\]$} [[$load getMTerm] getName] -> bit]} {
    continue
  }
  dict lappend groups "[[$load getInst] getName] [expr {$bit / $mask_group}]" [list $inst $net $load]
}
set removed 0
dict for {key members} $groups {
  lassign [lindex $members 0] kept_tie kept_net
  foreach member [lrange $members 1 end] {
    lassign $member tie net load
    $load disconnect
    $load connect $kept_net
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
  $kept_tie setDoNotTouch 1
  $kept_net setDoNotTouch 1
}
utl::info FLW 521 "SRAM write masks: [dict size $groups] ties of $mask_group bits each, $removed ties removed"
