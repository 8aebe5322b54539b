proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_file_list {path} {
  set files {}
  set base [file dirname $path]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {![string match "+*" $line] && ![string match "-*" $line]} {
      if {[file pathtype $line] eq "relative" && ![file exists $line]} {
        set line [file join $base $line]
      }
      lappend files $line
    }
  }
  close $handle
  return $files
}

# ARGUMENTS
# The top, the output folder and the file lists come as words, and the
# libraries and settings from the environment that tools.mk sets.
lassign $argv top out_dir
set lists [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count [env_or SYNTH_THREADS 8]

# LIBRARIES
# The first library sets the time unit, so the slow standard cells come
# first and the macros' views last.
foreach lib [concat $::env(SYNTH_LIBS) [env_or SYNTH_MACRO_LIBS ""]] {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
set rtl_args [list -top $top]
foreach param [env_or SYNTH_PARAMETERS ""] {
  lappend rtl_args -parameter $param
}
foreach box [env_or SYNTH_BLACKBOXES ""] {
  lappend rtl_args -blackbox $box
}
set sources {}
foreach list $lists {
  set sources [concat $sources [read_file_list $list]]
}
read_rtl {*}$rtl_args {*}$sources
link_design $top
set sdc_args {}
foreach folder [env_or SYNTH_SDC_DIRS ""] {
  lappend sdc_args -read_dir $folder
}
read_sdc {*}$sdc_args $::env(SYNTH_SDC)

# Always-open root gates pass no check of their own, so every instantiated
# clock gate is held as written.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# BUILD
synthesize -effort [env_or SYNTH_EFFORT medium]
report_results
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
write_netlist $out_dir/synth.v
