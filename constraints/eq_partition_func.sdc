# eq_partition functional mode

# Clocks
create_clock -name core_clk -period 678 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
# Scan shift and the test muxes are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/eq_partition_ports.sdc

source constraints/eq_partition_crossings.sdc
