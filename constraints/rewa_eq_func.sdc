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

# Scan ports
# The chains carry data only while scan_en is high. In this mode scan_in
# feeds only the SI pins of the chains' first flops, which scan_en keeps
# unselected, and the chain-end element passes a functional flop's state to
# scan_out that nothing samples. Setup on these paths is not checked; hold
# stays.
set_false_path -setup -from [get_ports scan_in*] -to [get_clocks core_clk]
set_false_path -setup -to [get_ports scan_out*]
# A partition's chain ends on a functional flop whose state runs on to the
# lockup latch at the top's scan_out pin, which only shift samples.
# checks/scan_out_paths.py proves on the routed netlist that these pins reach
# nothing but buffers, lockup latches and the top's scan_out ports.
set_false_path -setup -through [get_pins {u_partition_*/scan_out[*]}]
# A chain that starts in another domain still crosses from the core clock's
# port budget, and a crossing keeps a bound. One shift period serves, since
# the path carries no data here; it replaces the bound on functional words.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {ring_clk tck}] 10000

source constraints/rewa_eq_crossings.sdc
