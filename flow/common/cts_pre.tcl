# The platform prices clock wires at about 51 ohm/um, while the trees run on
# M5 at about 19, which made the stock trees far later than they route.
# A level with its own layer values sets its clock wires there.
if {![info exists ::env(LAYER_PARASITICS_FILE)]} {
  set_wire_rc -clock -layer M5
}
