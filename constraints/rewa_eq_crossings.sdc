# rewa_eq crossings between the three unrelated clocks

# Every crossing below goes through a two-flop synchronizer or is qualified by
# one, so each is bounded to one core cycle, which keeps a word settled before
# its synchronized flag, and has no hold check.

# Ring request, header and write data into the core registers
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 678
# The layout's constraints keep hold on the ring and core crossings
# (keep_ring_hold), because in shift the two clocks come from one tester
# edge, and hold repair then covers those paths too.
if {![info exists keep_ring_hold]} {
    # No hold check on the crossing words
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
}

# Acknowledge, read data and the core reset state back to the ring node
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 678
if {![info exists keep_ring_hold]} {
    # No hold check on the crossing words
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}

# BIST start level and the static scan setup from the TAP
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] 678
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# BIST done bits, and the fail bits that the synchronized done qualifies
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] 678
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
