# REPAIR SETTINGS OF THE LAYOUT TOOL
# laypnr's repair buffers nets into and over hardened blocks to sharpen
# their edges against switching neighbours, which no limit of ours asks for:
# in release 1.1 that took 4,037 buffers on 3,678 nets after global routing
# (RSZ-9972). The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0

# Every port keeps its buffer through the repairs, which may still size it.
# Setup repair took out port buffers as if they were inner ones.
set_opt_config -keep_port_buffers 1

# Hold repair pads only the ends that miss the flow's hold margin. By
# default laypnr also keeps slack in hand at ends that already meet it,
# which in release 1.1 took over 2,000 buffers after global routing with
# every end met. The margin alone covers the estimate's error.
if {[info commands repair_timing_padding_met_ends] eq ""} {
  rename repair_timing repair_timing_padding_met_ends
  proc repair_timing {args} {
    if {"-setup" ni $args || "-hold" in $args} {
      lappend args -hold_missed_only
    }
    repair_timing_padding_met_ends {*}$args
  }
}
