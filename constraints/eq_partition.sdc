# eq_partition constraints for synthesis and layout

# Clocks
create_clock -name core_clk -period 678 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/eq_partition_ports.sdc

# Mode pins
# scan_en and test_mode are constant in every mode that sign-off times, and
# each mode's constraints set them by case analysis. The layout leaves them
# free, so that the paths through the scan muxes are repaired for hold as
# well, and times nothing from them. The timing views keep their arcs, since
# the top times the pins in each of its modes.
set_input_delay {*}$core -max $outside [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
if {![info exists view_arcs]} {
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Scan ports
# Scan data moves only at the 10 ns shift clock, so each scan port path gets
# the shift mode's 6 ns inside the pins and keeps its ordinary hold check.
set_max_delay 6000 -from [get_ports scan_in*]
set_max_delay 6000 -to [get_ports scan_out*]

# Crossings, with hold kept between ring_clk and core_clk for the shift mode
set keep_ring_hold 1
source constraints/eq_partition_crossings.sdc
