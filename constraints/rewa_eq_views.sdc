# rewa_eq constraints for writing its timing views

# The views take the layout's constraints without input drivers, so every
# port, scan_en and test_mode too, gets its arcs.
set port_drivers 0
set view_arcs 1
source constraints/rewa_eq.sdc
