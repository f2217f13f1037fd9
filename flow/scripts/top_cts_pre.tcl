# Clock wires are estimated on M5, where the tree is routed, not at the platform's blanket figure.
set_wire_rc -clock -layer M5
