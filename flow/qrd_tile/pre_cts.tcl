# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above at 19, so the tree is built against M5.
set_wire_rc -clock -layer M5
