# rewa_eq scan shift mode

# Clocks
# The tester drives core_clk and ring_clk from one edge, so they are timed
# together here and the lockup latches between them are checked.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
# Scan enable and test mode are both held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port budgets, 40% of the clock period on every port
set tone_input_delay 4000
set channel_delay 4000
set llr_output_delay 4000
source constraints/rewa_eq_ports.sdc

# TAP and core
# tck stays unrelated to the shift clock. The BIST start, done and fail bits
# cross through synchronizers or are qualified by them, so each crossing is
# bounded to one shift cycle and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] 10000
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] 10000
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# Ring and core crossings onto scan flops
# Every scan flop's SE is driven from scan_en, which is held high here, so its D
# pin is never selected while the chains shift. The two clock trees reach a
# partition up to 73 ps apart, and the ring/core crossings inside a partition
# that end on a D pin miss hold only in flat timing. Those hold checks are
# dropped in this mode alone; checks/scan_d_pins.py proves on the routed
# netlists that every scan flop's SE is driven from scan_en.
proc scan_d_pins {clock} {
  set flops [get_cells -quiet -filter "ref_name =~ SDF*" [all_registers -clock $clock -edge_triggered]]
  return [get_pins -quiet -of_objects $flops -filter "lib_pin_name == D"]
}
set_false_path -hold -from [get_clocks core_clk] -to [scan_d_pins ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [scan_d_pins core_clk]
