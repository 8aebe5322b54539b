lassign $argv tolerance signoff_dir
set split [lsearch -exact $argv --]
if {$split < 0} {
  set split [llength $argv]
}
set gated [lrange $argv 2 $split-1]
set shown [lrange $argv $split+1 end]
set corner_names {slow SS typical TT fast FF}

proc stop {message} {
  puts "handoff_compare: $message"
  exit 1
}

# SIGN-OFF FIGURES
# Each mode and corner's session records its worst slack, in ns.
proc signoff_worst {dir mode corner side} {
  set file [file join $dir timing $mode $corner sta.tsv]
  if {![file readable $file]} {
    stop "missing sign-off figures $file"
  }
  set handle [open $file]
  set found ""
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "worst" && [lindex $fields 1] eq $side} {
      set found [expr {[lindex $fields 2] * 1000.0}]
    }
  }
  close $handle
  if {$found eq ""} {
    stop "no worst $side slack in $file"
  }
  return $found
}

# COMPARISON
# compare prints each figure beside the sign-off's and returns the
# number of figures and of gaps over the tolerance, for a list of reports.
proc compare {reports} {
  global tolerance signoff_dir corner_names
  puts [format "%-6s %-8s %-6s %12s %12s %9s" mode corner check "read-back ps" "sign-off ps" "gap ps"]
  set rows 0
  set misses 0
  foreach report $reports {
    if {![file readable $report]} {
      stop "missing read-back report $report"
    }
    set handle [open $report]
    set line [gets $handle]
    close $handle
    if {[scan $line "%s %s setup_ps %f hold_ps %f" mode corner setup hold] != 4} {
      stop "cannot read '$line' in $report"
    }
    foreach check {setup hold} side {max min} ours [list $setup $hold] {
      set theirs [signoff_worst $signoff_dir $mode [dict get $corner_names $corner] $side]
      set gap [expr {$ours - $theirs}]
      set mark ""
      if {abs($gap) > $tolerance} {
        set mark "  over $tolerance ps"
        incr misses
      }
      puts [format "%-6s %-8s %-6s %12.2f %12.2f %9.2f%s" $mode $corner $check $ours $theirs $gap $mark]
      incr rows
    }
  }
  return [list $rows $misses]
}

# The sign-off's own timer must give the sign-off's figures from the
# stand-alone file. The layout tool's figures are shown for reference only,
# because its extraction and its clock reconvergence credit differ from the
# sign-off's by several ps.
puts "Sign-off timer, sign-off layout and parasitics, hand-off SDC"
lassign [compare $gated] rows misses
if {[llength $shown]} {
  puts "\nLayout tool, hand-off parasitics and SDC (for reference)"
  compare $shown
}
if {$rows != 12} {
  stop "$rows figures compared, 12 expected (two modes, three corners, setup and hold)"
}
if {$misses > 0} {
  stop "$misses of $rows figures differ from sign-off by more than $tolerance ps"
}
puts "handoff_compare: all $rows figures within $tolerance ps of sign-off"
