set mode $::env(CHECK_MODE)
set sdc_file $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_REPORT)

proc stop {message} {
  puts "handoff_check: $message"
  exit 1
}

# INPUTS
foreach file [concat $sdc_file $::env(CHECK_DB) $::env(CHECK_SPEF) $::env(CHECK_LIBS)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# The file must stand alone, so any trace of the sign-off's timing procedures stops the
# check before it is read.
set handle [open $sdc_file]
set text [read $handle]
close $handle
foreach pattern {{\msignoff\M} {\mat_mean_arrival\M} {\mmean_clock_arrival\M} {\mclock_arrival\M} {^\s*source\s}} {
  if {[regexp -line ".*$pattern.*" $text line]} {
    stop "$sdc_file does not stand alone: $line"
  }
}
if {![regexp -line {^set_input_delay .*-reference_pin} $text]} {
  stop "$sdc_file has no input delay with a reference pin"
}

# DESIGN AT ONE CORNER
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

# Read outside with_output_to_variable, which in OpenROAD left the session
# without the file's clocks.
if {[catch { read_sdc $sdc_file } result]} {
  stop "$sdc_file did not read: $result"
}
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    stop "the session holds $command, so the file was not read alone"
  }
}
if {[llength [all_clocks]] == 0} {
  stop "$sdc_file creates no clock"
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    stop "clock [get_name $clock] is not propagated"
  }
}
read_spef $::env(CHECK_SPEF)

# Recovery, removal and clock gating checks count, as at sign-off.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# WORST SLACK
# The timer keeps times in seconds whatever the session's unit.
set figures {}
foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1} {
    stop "no $check paths"
  }
  lappend figures [expr {$worst * 1e12}]
}
set line [format "%s %s setup_ps %.2f hold_ps %.2f" $mode $corner {*}$figures]
set handle [open $report_file w]
puts $handle $line
close $handle
puts $line
