# The tree is routed on M4 and M5, so its wires are priced at M5 rather than
# at the platform's clock estimate, which is nearly three times the resistance.
set_wire_rc -clock -layer M5
