# BOTH MODES
# The functional constraints are read as the mode func, and shift as a second
# mode with a scene at each corner, so that repair keeps both modes' slew,
# capacitance and hold at once. Shift leaves scan_en free, which gives its
# buffer tree a slew to repair. Shift is read twice: the mean clock arrival
# of its port delays needs the mode's scenes, which need the mode first.
read_sdc -mode func $::env(FLOW_SDC)

set ::SIGNOFF_MODE shift
read_sdc -mode shift $::env(FLOW_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode shift
read_sdc -mode shift $::env(FLOW_SDC)
unset ::SIGNOFF_MODE
set_mode func
