# Top pins: tone and channel ports on the west edge and LLRs on the east
# edge, both centred on the spine; ring, TAP, scan, clocks and resets on the
# north edge, with the clock and reset over the middle channel.

# At two pins a micron on M4 and M6 the 337 west pins need 162 um, four
# times the spine's height. Beside the partitions their wires come down to
# the spine in the west and east margins. North pins come down on M7, the
# one layer that the top has over the partitions.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set edge $::env(DIE_EDGE_X)
set channel $::env(COLUMN_CHANNEL)
set spine_middle [expr {$height / 2.0}]

set partition [[ord::get_db] findMaster eq_partition]
set partition_w [ord::dbu_to_microns [$partition getWidth]]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -unique $names]
}

set ingress [ports_matching {tone_* ch_*}]
set egress [ports_matching {llr_*}]
set clock [ports_matching {core_clk core_rst_n}]
set north [ports_matching {ring_* tck trst_n tms tdi tdo scan_* test_mode}]

# Each group is laid out in name order, so that buses keep their bit order,
# alternating between the edge's two layers every 0.48 um (each layer's pins
# then stand 0.96 um apart). The pin placer's regions proved unreliable here:
# it refused regions with thousands of free slots, once with pins fixed
# before it and at other times with several regions.
set ::pin_step 0.48
set ::die_width $width
set ::die_height $height
proc place_row {names edge start layers} {
  set index 0
  foreach name [lsort -dictionary $names] {
    set along [expr {$start + $index * $::pin_step}]
    set layer [lindex $layers [expr {$index % 2}]]
    switch $edge {
      left { set location [list 0 $along] }
      right { set location [list $::die_width $along] }
      top { set location [list $along $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
proc row_start {names middle} {
  return [expr {$middle - [llength $names] * $::pin_step / 2.0}]
}

set middle [expr {$edge + 2 * $partition_w + 1.5 * $channel}]
set north [concat $clock $north]

set placed [llength [concat $ingress $egress $north]]
set all [llength [get_ports *]]
if {$placed != $all} {
  error "$placed of $all ports have a place"
}

place_row $ingress left [row_start $ingress $spine_middle] {M4 M6}
place_row $egress right [row_start $egress $spine_middle] {M4 M6}

# North pins, with the clock and its reset over the middle channel, where
# the clock root sits
set others [lsort -dictionary $north]
foreach name $clock {
  set others [lsearch -all -inline -not -exact $others $name]
}
set half [expr {[llength $others] / 2}]
set west_half [lrange $others 0 [expr {$half - 1}]]
set east_half [lrange $others $half end]
place_row $west_half top [expr {$middle - $channel / 2.0 - [llength $west_half] * $::pin_step}] {M5 M7}
place_row $east_half top [expr {$middle + $channel / 2.0}] {M5 M7}
place_row $clock top [expr {$middle - $::pin_step / 2.0}] {M5 M5}
