source $::env(FLOW_SCRIPTS)/common/cts_pre.tcl
source $::env(LAYOUT_TOOL_SETTINGS)

# SRAM CLOCK PINS
# The tree builder puts SRAMs and lanes on one macro tree and clocks the
# SRAMs far earlier than the flops that use their data. Their clock pins are
# taken off before the tree is built and hung on the register tree after.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "fake*" [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
utl::info FLW 401 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"

source $::env(FLOW_SCRIPTS)/skew_tracker/cts_trunk.tcl
