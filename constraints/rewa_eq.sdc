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
# scan_en and test_mode are constant in every mode that sign-off times, and
# each mode's constraints set them by case analysis. The layout leaves them
# free, so that the paths through the scan muxes are repaired for hold as
# well, and times nothing from them. The timing views keep their arcs, since
# the chip times the pins in each of its modes.
if {![info exists view_arcs]} {
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Scan ports
# Scan data moves only at the 10 ns shift clock, so each scan port path gets
# the shift mode's 6 ns inside the pins and keeps its ordinary hold check.
set_max_delay 6000 -from [get_ports scan_in*]
set_max_delay 6000 -to [get_ports scan_out*]
# A partition's chain leaves through a lockup latch by the top's
# scan_out pin, which opens on the falling edge of the shift clock, so the
# way from the partition to the latch has half a shift period less margin.
set_max_delay 4000 -through [get_pins {u_partition_*/scan_out[*]}]

# Crossings, with hold kept between ring_clk and core_clk for the shift mode
set keep_ring_hold 1
source constraints/rewa_eq_crossings.sdc

# Chain-end lockup latches
# Stitching puts each latch at its scan_out pin, but placement may move it
# anywhere along its two nets. From the latch's falling edge a shift cycle
# leaves 1,000 ps before the port's 40% share, and the bound keeps 850 ps of
# that for the latch and its wire. It counts this mode's output delay, so
# that delay is added back.
set lockup_latches [get_cells -quiet scan_lockup_block_*]
if {[llength $lockup_latches] > 0} {
  set_max_delay [expr {850 + $core_share}] -ignore_clock_latency \
    -from $lockup_latches -to [get_ports scan_out*]
}
