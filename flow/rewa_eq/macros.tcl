# Partitions in two rows of four and the spine between them

# Partition p sits in column p/2; even ones in the north row (R0), odd ones
# in the south row mirrored about x (MX), so that both rows have their pins
# on the spine edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set edge $::env(DIE_EDGE_X)
set edge_y $::env(DIE_EDGE_Y)
set channel $::env(COLUMN_CHANNEL)

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "eq_partition"} {
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {_([0-9]+)$} $name -> index] && ![regexp {\[([0-9]+)\]} $name -> index]} {
      error "no partition index in [$inst getName]"
    }
    dict set partitions $index [$inst getName]
  }
}
if {[dict size $partitions] != 8} {
  error "expected 8 partitions, found [dict size $partitions]"
}

set master [[ord::get_db] findMaster eq_partition]
set partition_w [ord::dbu_to_microns [$master getWidth]]
set partition_h [ord::dbu_to_microns [$master getHeight]]

# Columns start on a multiple of 0.432 um, the least common multiple of the
# site width and the M5 pitch, so that the partitions' M5 pins land on the
# top's tracks; the channels then differ from the nominal by under 0.5 um.
set grid 0.432
dict for {index name} $partitions {
  set column [expr {$index / 2}]
  set x [expr {$grid * round(($edge + $column * ($partition_w + $channel)) / $grid)}]
  if {$index % 2 == 0} {
    set y [expr {$height - $edge_y - $partition_h}]
    set orient R0
  } else {
    set y $edge_y
    set orient MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# The spine holds all of the top's cells, so rows stay only between the
# partition rows; the plain channels and the die's edges keep none.
set spine_low [ord::microns_to_dbu [expr {$edge_y + $partition_h}]]
set spine_high [ord::microns_to_dbu [expr {$height - $edge_y - $partition_h}]]
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {
    odb::dbRow_destroy $row
  } else {
    incr kept
  }
}
puts "spine rows: $kept"

# Ingress and egress are held at the spine's ends beside their pins, and
# the TAP, ring node, BIST control and registers in the middle, under the
# clock pin. The spine stages find their places from the partitions' pins
# (the layout check holds them to data-flow order). A region is closed to
# other cells, so regions for every unit would shut out the unnamed logic
# between them.
proc spine_region {name x0 x1 patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] $::spine_low \
    [ord::microns_to_dbu $x1] $::spine_high
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts [format "spine region %s: %d cells from %.1f to %.1f um" $name $count $x0 $x1]
}

set ::spine_low $spine_low
set ::spine_high $spine_high
spine_region ingress 0 [expr {$edge + 0.3 * $partition_w}] {u_tone_ingress.* u_channel_ingress.*}
spine_region egress [expr {$width - $edge - 0.2 * $partition_w}] $width {u_llr_egress.*}
set middle [expr {$edge + 2 * $partition_w + 1.5 * $channel}]
spine_region control [expr {$middle - 0.15 * $partition_w}] [expr {$middle + 0.15 * $partition_w}] \
  {u_tap_controller.* u_ring_node.* u_mbist_control.* u_top_registers.*}
