# eq_partition constraints for synthesis and layout

# Clocks
create_clock -name core_clk -period 678 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

source constraints/eq_partition_ports.sdc

# Mode pins
# scan_en and test_mode stay free and are timed as core inputs, so that the
# layout repairs hold on the shift paths as well as on the functional ones.
set_input_delay {*}$core -max $outside [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

source constraints/eq_partition_crossings.sdc
