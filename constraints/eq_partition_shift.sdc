# eq_partition scan shift mode

# Clocks
# The tester drives core_clk and ring_clk from one edge, so they are timed
# together here and the lockup latches between them are checked.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
# Scan enable and test mode are both held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/eq_partition_ports.sdc
