# The platform prices clock wires at about 51 ohm/um, while the trees run on
# M5 at about 19, which made the stock trees far later than they route.
set_wire_rc -clock -layer M5
