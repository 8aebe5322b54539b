# The flow's own synthesis script, run again with its inner stages kept as
# hints for the equivalence checker. Writing them leaves the netlist as it is.
rename synthesize synthesize_as_flow
proc synthesize {args} {
  synthesize_as_flow {*}$args -stages $::env(SYNTH_STAGES)
}

source [file join [file dirname [info script]] synth.tcl]
