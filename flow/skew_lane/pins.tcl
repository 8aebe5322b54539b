source $::env(FLOW_SCRIPTS)/common/pins.tcl

# SOUTH EDGE
set_io_pin_constraint -region bottom:* -pin_names [ports_matching {sample_*}]

# NORTH EDGE
set clocks {clk_core clk_half clk_quarter}
set_io_pin_constraint -region [north_centre_region 1.5] -pin_names $clocks
set_io_pin_constraint -region top:* -pin_names [ports_matching {*} [concat {sample_*} $clocks]]
