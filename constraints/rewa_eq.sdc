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

# Scan ports
# The mode pins are static in functional operation and scan data moves only
# at the 10 ns shift clock, so these paths get 14 core cycles (9.5 ns) for
# setup and keep their hold check at the launch edge. Placement repair then
# leaves the scan enable pins to the shift mode's budget.
set scan_ports [get_ports {scan_en test_mode scan_in*}]
set_multicycle_path -setup 14 -from $scan_ports
set_multicycle_path -hold 13 -from $scan_ports
set_multicycle_path -setup 14 -to [get_ports scan_out*]
set_multicycle_path -hold 13 -to [get_ports scan_out*]
# Chains that start in the ring or TCK domain meet the bound on functional
# crossing words, which would take precedence over the multicycle. Those
# paths carry data only in shift, so they are bounded by one shift period
# instead.
set_max_delay -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {ring_clk tck}] 10000

# Crossings, with hold kept between ring_clk and core_clk for the shift mode
set keep_ring_hold 1
source constraints/rewa_eq_crossings.sdc
