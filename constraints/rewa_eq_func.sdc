# rewa_eq functional mode

# Clocks
create_clock -name core_clk -period 678 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
# Scan shift and the test muxes are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port budgets at speed
set tone_input_delay 270
set channel_delay 340
set llr_output_delay 305
source constraints/rewa_eq_ports.sdc

source constraints/rewa_eq_crossings.sdc
