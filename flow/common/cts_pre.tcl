# Clock tree settings

# Clock wires are estimated on M5, where the tree runs, not at the
# platform's average of all layers.
set_wire_rc -clock -layer M5
