set report_file $::env(LAYOUT_OUT)
set faults_file [file rootname $report_file].json
file delete -force $report_file $faults_file

read_db $::env(LAYOUT_IN)
set block [ord::get_db_block]
set design [$block getName]

set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    incr cells
  }
}
if {$cells == 0} {
  puts "placement_legal: $design has no placed standard cells"
  exit 1
}

# BAD INPUT
# One placed cell is moved onto its neighbour, which must give an overlap.
if {[info exists ::env(PLACEMENT_BAD_INPUT)] && $::env(PLACEMENT_BAD_INPUT)} {
  set moved {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
      lappend moved $inst
      if {[llength $moved] == 2} {
        break
      }
    }
  }
  lassign $moved mover target
  $mover setLocation {*}[$target getLocation]
  puts "bad input: [$mover getName] moved onto [$target getName]"
}

# CHECK
# The layout tool's own check covers overlaps, cells off the site grid and
# off the rows, and padding. It writes its faults only when there are some.
set failed [catch {check_placement -verbose -report_file_name $faults_file} message]
set faults {}
if {[file exists $faults_file]} {
  set handle [open $faults_file]
  set text [read $handle]
  close $handle
  # Each category runs from its name to the next one.
  set starts [regexp -all -inline -indices {"\w+_failures"} $text]
  foreach start $starts next [concat [lrange $starts 1 end] [list [list end end]]] {
    regexp {"(\w+)_failures"} [string range $text {*}$start] -> category
    set body [string range $text [lindex $start 1] [lindex $next 0]]
    dict set faults [string tolower $category] [regexp -all {"sources"} $body]
  }
}

if {!$failed && [dict size $faults] == 0} {
  set verdict PASS
} elseif {$failed && [dict size $faults] > 0} {
  set verdict FAIL
} else {
  puts "placement_legal: no verdict from check_placement on $design: $message"
  exit 1
}

set lines [list "Placement of $design" "  $::env(LAYOUT_IN)" ""]
dict for {category count} $faults {
  lappend lines [format "  %-20s %6d cells" $category $count]
}
lappend lines "placement $design: $verdict, $cells cells checked,\
[expr {[dict size $faults] ? [join [dict keys $faults] {, }] : {no faults}}]"
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {$verdict ne "PASS"}]
