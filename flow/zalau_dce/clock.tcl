# Clock nets are estimated on M5 rather than at the platform's 51 ohm/um, which overstates the tree's insertion delay.
set_wire_rc -clock -layer M5
