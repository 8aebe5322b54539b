# ARGUMENTS
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    puts stderr "equivalence_inputs.tcl: argument '$word' is not key=value"
    exit 1
  }
  set setting($key) $value
}
foreach key {template job top liberty clocks constants threads budget netlist copy drop} {
  if {![info exists setting($key)]} {
    puts stderr "equivalence_inputs.tcl: no $key= given"
    exit 1
  }
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# JOB FILE
set constants {}
foreach pair $setting(constants) {
  lassign [split $pair =] name value
  lappend constants "$name: $value"
}
set fields [list \
  @TOP@ $setting(top) \
  @LIBERTY@ [join $setting(liberty) ", "] \
  @CLOCKS@ [join $setting(clocks) ", "] \
  @CONSTANTS@ [join $constants ", "] \
  @THREADS@ $setting(threads) \
  @BUDGET@ $setting(budget)]
set job [string map $fields [read_text $setting(template)]]
if {[regexp {@[A-Z]+@} $job field]} {
  puts stderr "equivalence_inputs.tcl: the template field $field has no value"
  exit 1
}
foreach library $setting(liberty) {
  if {![file readable $library]} {
    puts stderr "equivalence_inputs.tcl: library $library is missing"
    exit 1
  }
}
write_text $setting(job) $job

# NETLIST WITHOUT THE UNCOMPARED OUTPUTS
# The chains are stitched in layout, so these outputs are tied in the RTL and
# driven by the last flop of each chain in the netlist. They become internal
# wires of the copy, and the reference leaves them out as well.
set text [read_text $setting(netlist)]
if {![regexp -indices "module\\s+$setting(top)\\s*\\(" $text opening]} {
  puts stderr "equivalence_inputs.tcl: no module $setting(top) in $setting(netlist)"
  exit 1
}
set list_start [expr {[lindex $opening 1] + 1}]
set list_end [string first ")" $text $list_start]
set ports {}
foreach port [split [string range $text $list_start [expr {$list_end - 1}]] ","] {
  set port [string trim $port]
  if {$port ni $setting(drop)} {
    lappend ports $port
  }
}
set port_list "[join $ports ",\n    "]"
set text [string replace $text $list_start [expr {$list_end - 1}] $port_list]

foreach port $setting(drop) {
  set pattern "^(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?(\\s+)[string map {\[ \\\[ \] \\\]} $port];"
  if {[regsub -line $pattern $text "\\1wire\\2\\3$port;" text] != 1} {
    puts stderr "equivalence_inputs.tcl: output $port is not declared once in $setting(netlist)"
    exit 1
  }
}
write_text $setting(copy) $text
