source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl
source $::env(LAYOUT_TOOL_SETTINGS)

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
