# rewa_eq ports, common to every mode

# Port drive and load
# The timing views are written without drivers, since the model writer would
# count the clock port's driver into every arc.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl

# Reference registers
# Port delays count from the register nearest the clock's mean arrival. A
# session that times the partitions flat names the top's own register in
# port_reference(CLOCK) instead, because the partitions' registers sit later
# on the tree and would pull the mean away from the port registers.
proc port_clock {clock} {
  if {[info exists ::port_reference($clock)]} {
    return [list -clock $clock -reference_pin $::port_reference($clock)]
  }
  return [at_mean_arrival $clock]
}

# Core clock ports
set core [port_clock core_clk]
set core_share [expr {0.4 * [get_property [get_clocks core_clk] period]}]

# Tone input
set_input_delay {*}$core -max $tone_input_delay [get_ports tone_*]
set_input_delay {*}$core -min 0 [get_ports tone_*]

# Channel load
set channel_inputs [get_ports {ch_valid ch_tone[*] ch_half ch_data[*]}]
set_input_delay {*}$core -max $channel_delay $channel_inputs
set_input_delay {*}$core -min 0 $channel_inputs
set_output_delay {*}$core -max $channel_delay [get_ports ch_ready]
set_output_delay {*}$core -min 0 [get_ports ch_ready]

# LLR output
set_output_delay {*}$core -max $llr_output_delay [get_ports llr_*]
set_output_delay {*}$core -min 0 [get_ports llr_*]

# Ring
set ring [port_clock ring_clk]
set ring_share [expr {0.4 * [get_property [get_clocks ring_clk] period]}]
set_input_delay {*}$ring -max $ring_share [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max $ring_share [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chains
# Chains carry data only in shift, where core_clk and ring_clk come from one
# tester edge, so the core clock's budget serves chains that end in either
# domain.
set_input_delay {*}$core -max $core_share [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $core_share [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# TAP
set tap [port_clock tck]
set tap_share [expr {0.4 * [get_property [get_clocks tck] period]}]
set_input_delay {*}$tap -max $tap_share [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
# tdo leaves on the falling edge of tck and is sampled on the rising one, so
# the path inside gets half a period less the budget.
set_output_delay {*}$tap -max $tap_share [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Asynchronous resets
# core_rst_n and ring_rst_n are asynchronous at the pins and reach only their
# synchronizers, so each wire is bounded to one period of its clock and has no
# removal check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] [get_property [get_clocks core_clk] period]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] [get_property [get_clocks ring_clk] period]
set_false_path -hold -from [get_ports ring_rst_n]
# trst_n clears the TAP directly. The tester holds TMS high while it rises, so
# the release needs no removal check, only a bound of one TCK period.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] [get_property [get_clocks tck] period]
set_false_path -hold -from [get_ports trst_n]
