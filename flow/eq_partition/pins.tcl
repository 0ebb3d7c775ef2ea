# Partition pins, all on the spine edge

# The R0 copy has the spine to its south. The MX copy of the south row then
# shows the same pins on its north edge, in the same west to east order.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# Tone and channel inputs come from the west along the spine, LLRs leave to
# the east; clocks, ring, BIST and scan sit between them.
set ingress_end [expr {0.56 * $width}]
set control_end [expr {0.70 * $width}]
set edge_margin 2.0

set ingress [ports_matching {tone_* ch_*}]
set control [ports_matching {core_* ring_* bist_* scan_* test_mode}]
set egress [ports_matching {llr_*}]

set_io_pin_constraint -pin_names $ingress \
  -region [format "bottom:%.3f-%.3f" $edge_margin $ingress_end]
set_io_pin_constraint -pin_names $control \
  -region [format "bottom:%.3f-%.3f" $ingress_end $control_end]
set_io_pin_constraint -pin_names $egress \
  -region [format "bottom:%.3f-%.3f" $control_end [expr {$width - $edge_margin}]]

set placed [llength [concat $ingress $control $egress]]
set all [llength [get_ports *]]
if {$placed != $all} {
  error "$placed of $all ports have a place on the spine edge"
}

place_pins -hor_layers M4 -ver_layers M5 \
  -exclude left:* -exclude right:* -exclude top:* \
  -min_distance 2 -min_distance_in_tracks
