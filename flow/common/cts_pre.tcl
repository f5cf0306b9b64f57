# Clock wiring on M5
# The platform estimates clock nets at 51 ohm/um, far above M5, where the tree
# is routed. With the layer's own figures the builder sizes a shorter tree.
set_wire_rc -clock -layer M5
