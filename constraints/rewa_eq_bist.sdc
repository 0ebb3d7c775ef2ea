# rewa_eq memory BIST mode

# BIST runs the march on the functional clocks with the same mode pins, so it
# takes the functional constraints as they are.
source constraints/rewa_eq_func.sdc
