# rewa_eq constraints for synthesis and layout

# Clocks
create_clock -name core_clk -period 678 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port budgets at speed
set tone_input_delay 270
set channel_delay 340
set llr_output_delay 305
source constraints/rewa_eq_ports.sdc

# Mode pins
# scan_en and test_mode stay free and are timed as core inputs, so that the
# layout repairs hold on the shift paths as well as on the functional ones.
set_input_delay {*}$core -max $core_share [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

source constraints/rewa_eq_crossings.sdc
