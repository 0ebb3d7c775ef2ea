# Macro placement from the data flow

# Every macro has its pins on one edge (west in R0), and each pin edge faces
# a logic channel of at least logic_channel um, wide enough for rows with
# taps. Macros that face no channel stand back to back.
#
# North band: channel bank 0 on the west half and bank 1 on the east half,
# each as a pair facing one channel and a third slice facing the middle,
# where the register stage of the 384-bit word sits.
# Middle band: the inverse stores face each other across the MAC array; the
# vector store stands back to back with the low inverse store.
set logic_channel 18.1
set array_channel 24.0
set back_gap 0.216
set band_gap 10.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_w [ord::dbu_to_microns [$core dx]]
set core_h [ord::dbu_to_microns [$core dy]]

proc macros_of {master_name pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && [$master getName] eq $master_name
        && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] \
            [ord::dbu_to_microns [$master getHeight]]]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Places a macro with its lower left corner at x y from the core's corner,
# on the site and row grid, and returns the core x of its east edge as placed.
proc put {name x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  set core_x [ord::dbu_to_microns [$core xMin]]
  set core_y [ord::dbu_to_microns [$core yMin]]
  set x [snap [expr {$core_x + $x}] 0.054]
  set y [snap [expr {$core_y + $y}] 0.270]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [expr {[ord::dbu_to_microns [$box xMax]] - $core_x}]
}

# Find the macros
set channel [macros_of fakeram_256x128 *]
set vector [macros_of fakeram7_64x256 *vector*]
set inverse [macros_of fakeram7_64x256 *inverse*]
if {[llength $channel] != 6 || [llength $vector] != 1 || [llength $inverse] != 2} {
  error "expected 6 channel, 1 vector and 2 inverse macros, found\
    [llength $channel], [llength $vector] and [llength $inverse]"
}
lassign $channel slice0 slice1 slice2 slice3 slice4 slice5
lassign [macro_size $slice0] channel_w channel_h
lassign [macro_size [lindex $vector 0]] store_w store_h

# North band, flush with the north edge
set top [expr {$core_h - $channel_h}]

# Bank 0 from the west edge: slices 0 and 1 face one channel, slice 2 faces the middle
set x [put $slice0 0.0 $top MY]
set x [put $slice1 [expr {$x + $logic_channel}] $top R0]
set west_end [put $slice2 [expr {$x + $back_gap}] $top MY]

# Bank 1 mirrors bank 0 from the east edge
set x [expr {$core_w - $channel_w}]
put $slice3 $x $top R0
set x [expr {$x - $logic_channel - $channel_w}]
put $slice4 $x $top MY
set east_start [expr {$x - $back_gap - $channel_w}]
put $slice5 $east_start $top R0
if {$east_start - $west_end < $logic_channel} {
  error "the north band leaves [expr {$east_start - $west_end}] um between the banks"
}

# Middle band: vector store, low inverse store, MAC array, high inverse store
set store_y [expr {$top - $band_gap - $store_h}]
set array_x [expr {max($core_w / 2.0 - $array_channel / 2.0,
                       $logic_channel + 2 * $store_w + $back_gap)}]
set low_x [expr {$array_x - $store_w}]
put [lindex $inverse 0] $low_x $store_y MY
put [lindex $vector 0] [expr {$low_x - $back_gap - $store_w}] $store_y R0
set x [put [lindex $inverse 1] [expr {$array_x + $array_channel}] $store_y R0]
if {$x > $core_w} {
  error "the middle band needs $x um, the core is $core_w um wide"
}

foreach name [concat $channel $vector $inverse] {
  [$block findInst $name] setPlacementStatus FIRM
}
