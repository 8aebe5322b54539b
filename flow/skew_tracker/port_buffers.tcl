# Ports that switch and meet logic with no buffer or inverter of their own
# between. Clock inputs and ports held by case analysis are left out, as are
# inputs that nothing reads.
proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [sta::get_port_pin [get_ports [$bterm getName]]]
    if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] ne "X"} {
      continue
    }

    set loads {}
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[[$iterm getInst] getMaster] getName]
      } else {
        lappend loads [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {[llength $loads] == 0} {
        continue
      }
      set buffered [expr {[llength $loads] == 1 && [regexp {^(BUF|HB|INV)} [lindex $loads 0]]}]
    } else {
      set buffered [expr {[llength $loads] == 0 && [llength $drivers] == 1
        && [regexp {^(BUF|HB|INV)} [lindex $drivers 0]]}]
    }
    if {!$buffered} {
      lappend found $bterm
    }
  }
  return $found
}
