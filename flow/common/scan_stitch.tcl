# Scan stitching in placement order, after a first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set end_latch [expr {[info exists ::env(SCAN_END_LATCH)] && $::env(SCAN_END_LATCH)}]
set off_chain_pattern [expr {[info exists ::env(SCAN_OFF_CHAIN)] ? $::env(SCAN_OFF_CHAIN) : ""}]
set off_domain_pattern [expr {[info exists ::env(SCAN_OFF_DOMAIN)] ? $::env(SCAN_OFF_DOMAIN) : ""}]

# Chains follow the RTL's scan ports. At the top the hardened blocks' chains
# take the first ports, in instance order, and the top's own the rest.
proc scan_bits {prefix terms} {
  set count 0
  foreach term $terms {
    if {[string first "${prefix}\[" [$term getName]] == 0} {
      incr count
    }
  }
  return $count
}
set port_count [scan_bits scan_in [$block getBTerms]]
set first_port 0
if {[info exists ::env(SCAN_BLOCK)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SCAN_BLOCK)} {
      incr first_port [scan_bits scan_out [[$inst getMaster] getMTerms]]
    }
  }
}
set chain_count [expr {$port_count - $first_port}]
if {$chain_count < 1} {
  error "no scan ports left for the chains: $port_count ports, $first_port taken by blocks"
}
set strip_height 8.0
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_R]
set leaf_loads 32
set trunk_loads 16

global_placement -density $::env(PLACE_DENSITY)

proc center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Clock domain of a pin: the port behind its clock net, through buffers,
# inverters and clock gates, with the active edge
proc clock_domain {iterm} {
  set edge rise
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "none"
    }
    foreach bterm [$net getBTerms] {
      return "[$bterm getName]/$edge"
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "net:[$net getName]/$edge"
    }
    set cell [[$driver getInst] getMaster]
    set cell_name [$cell getName]
    if {[string match ICG* $cell_name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $cell_name -> kind]} {
      if {$kind eq "INV"} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return "net:[$net getName]/$edge"
    }
  }
  return "none"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Scan flops and the flops that stay off the chains
set units {}
set off_chain {}
set synchronizers {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {[string match SDF* $master_name]} {
    if {$off_chain_pattern ne "" && [regexp $off_chain_pattern $name]} {
      # The scan input of an off-chain flop takes its own data input, so the
      # flop captures the same value whatever scan_en is, and no pin floats.
      [$inst findITerm SI] connect [[$inst findITerm D] getNet]
      lappend off_chain [dict create name $name cell $master_name \
        reason "test access port, clocked by tck and reset by trst_n"]
      continue
    }
    set domain [clock_domain [$inst findITerm CLK]]
    if {$off_domain_pattern ne "" && [regexp $off_domain_pattern $domain]} {
      # The TAP's own domain runs from tck, which stays asynchronous to the
      # shift clock, so its registers keep their state through a shift.
      [$inst findITerm SI] connect [[$inst findITerm D] getNet]
      lappend off_chain [dict create name $name cell $master_name \
        reason "test access port data register, clocked by tck, which is asynchronous to the shift clock"]
      continue
    }
    if {[regexp {^(.+)\.stage\[([0-9]+)\]} $name -> owner stage]} {
      dict lappend synchronizers $owner [list $stage $inst]
      dict set synchronizer_domain $owner $domain
    } else {
      lappend units [dict create flops [list $inst] domain $domain \
        location [center $inst] synchronizer ""]
    }
  } elseif {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name] && ![string match *scan_lockup* $name]} {
    set reason "asynchronous set or reset, no scan flop"
    if {[regexp {^(DHL|DLL)} $master_name]} {
      set reason "latch"
    }
    if {$off_chain_pattern ne "" && [regexp $off_chain_pattern $name]} {
      set reason "test access port, clocked by tck and reset by trst_n"
    } elseif {[regexp {\.stage\[[0-9]+\]} $name]} {
      set reason "reset synchronizer, asynchronous assertion"
    }
    lappend off_chain [dict create name $name cell $master_name reason $reason]
  }
}

# A synchronizer's stages stay together, in stage order
dict for {owner stages} $synchronizers {
  set flops {}
  foreach pair [lsort -integer -index 0 $stages] {
    lappend flops [lindex $pair 1]
  }
  lappend units [dict create flops $flops domain [dict get $synchronizer_domain $owner] \
    location [center [lindex $flops 0]] synchronizer $owner]
}

# Placement order: domain by domain (falling-edge flops first, so that no
# chain loses a bit between edges), then a serpentine over strips
set by_domain {}
foreach unit $units {
  dict lappend by_domain [dict get $unit domain] $unit
}
set domain_order [lsort -command {apply {{a b} {
  set fall_a [string match */fall $a]
  set fall_b [string match */fall $b]
  if {$fall_a != $fall_b} { return [expr {$fall_b - $fall_a}] }
  return [string compare $a $b]
}}} [dict keys $by_domain]]

set ordered {}
foreach domain $domain_order {
  set keyed {}
  foreach unit [dict get $by_domain $domain] {
    lassign [dict get $unit location] x y
    set strip [expr {int(floor($y / $strip_height))}]
    set key [expr {$strip % 2 == 0 ? $x : -$x}]
    lappend keyed [list $strip $key $unit]
  }
  set keyed [lsort -command {apply {{a b} {
    if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
  }}} $keyed]
  foreach item $keyed {
    lappend ordered [lindex $item 2]
  }
}

# Cut into chains of nearly equal length, never inside a synchronizer
set total 0
foreach unit $ordered {
  incr total [llength [dict get $unit flops]]
}
set chains {}
set current {}
set current_length 0
set done 0
for {set index 0} {$index < [llength $ordered]} {incr index} {
  set unit [lindex $ordered $index]
  lappend current $unit
  incr current_length [llength [dict get $unit flops]]
  incr done [llength [dict get $unit flops]]
  set remaining_chains [expr {$chain_count - [llength $chains]}]
  set target [expr {int(ceil(double($total - $done + $current_length) / $remaining_chains))}]
  if {$current_length >= $target && $remaining_chains > 1} {
    lappend chains $current
    set current {}
    set current_length 0
  }
}
lappend chains $current
if {[llength $chains] != $chain_count} {
  error "stitching made [llength $chains] chains, $chain_count wanted"
}

# Each chain starts at the end nearer to its scan_in pin
proc pin_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
              [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return {0 0}
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
set turned {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set pin [pin_location "scan_in\[[expr {$first_port + $index}]\]"]
  if {[distance $pin [dict get [lindex $chain end] location]] <
      [distance $pin [dict get [lindex $chain 0] location]]} {
    set reversed {}
    foreach unit [lreverse $chain] {
      dict set unit flops [lreverse [dict get $unit flops]]
      lappend reversed $unit
    }
    set chain $reversed
  }
  lappend turned $chain
}
set chains $turned

# No chain ends on a synchronizer: swap the last one with the nearest plain flop
set fixed_chains {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  if {[dict get [lindex $chain $last] synchronizer] ne ""} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {[dict get [lindex $chain $index] synchronizer] eq ""} {
        set plain [lindex $chain $index]
        set chain [lreplace $chain $index $index [lindex $chain $last]]
        set chain [lreplace $chain $last $last $plain]
        break
      }
    }
  }
  lappend fixed_chains $chain
}
set chains $fixed_chains

proc add_latch {name previous_net clock_net location} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm D] connect $previous_net
  [$latch findITerm CLK] connect $clock_net
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  lassign $location x y
  $latch setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $latch setPlacementStatus PLACED
  return [list $latch $out]
}

# The RTL ties the scan outputs low; the chain takes the port over
proc take_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old_net getITerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  $bterm connect $net
}

# Wire the chains
set map_chains {}
set all_flops {}
for {set chain_index 0} {$chain_index < $chain_count} {incr chain_index} {
  set chain [lindex $chains $chain_index]
  set in_port "scan_in\[[expr {$first_port + $chain_index}]\]"
  set out_port "scan_out\[[expr {$first_port + $chain_index}]\]"
  set previous_net [port_net $in_port]
  set previous_flop "NULL"
  set previous_domain ""
  set latches {}
  set domains {}
  set length 0
  foreach unit $chain {
    foreach flop [dict get $unit flops] {
      set domain [dict get $unit domain]
      if {$previous_flop ne "NULL" && $domain ne $previous_domain} {
        set latch_name "scan_lockup_${chain_index}_[llength $latches]"
        lassign [add_latch $latch_name $previous_net \
          [[$previous_flop findITerm CLK] getNet] [center $previous_flop]] latch previous_net
        lappend latches [dict create name $latch_name from $previous_domain to $domain]
      }
      [$flop findITerm SI] connect $previous_net
      set previous_net [output_net $flop QN]
      set previous_flop $flop
      if {$domain ne $previous_domain && [lsearch -exact $domains $domain] < 0} {
        lappend domains $domain
      }
      set previous_domain $domain
      lappend all_flops $flop
      incr length
    }
  }
  if {$end_latch} {
    set latch_name "scan_lockup_${chain_index}_end"
    lassign [add_latch $latch_name $previous_net \
      [[$previous_flop findITerm CLK] getNet] [center $previous_flop]] latch previous_net
    lappend latches [dict create name $latch_name from $previous_domain to port]
  }

  take_port $out_port $previous_net

  lappend map_chains [dict create index $chain_index scan_in $in_port scan_out $out_port \
    length $length domains $domains lockup_latches $latches \
    first [[lindex [dict get [lindex $chain 0] flops] 0] getName] \
    last [$previous_flop getName]]
}

# Chains of hardened blocks end on a flop inside the block. Each passes a
# lockup latch at the top next to its scan_out pin, clocked like the chain's
# last flop, so the pin changes on the falling edge and the long way out of
# the block has half a shift period.
set block_chains {}
if {[info exists ::env(SCAN_BLOCK)]} {
  # The block's chain map has one chain a line, as written below
  set last_domain {}
  set channel [open $::env(SCAN_BLOCK_MAP)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {"index": ([0-9]+),.*"domains": \[([^]]*)\]} $line -> chain_index domains]} {
      if {[string match {*"to": "port"*} $line]} {
        error "block chain $chain_index already ends on a latch"
      }
      dict set last_domain $chain_index [string trim [lindex [split $domains ","] end] " \""]
    }
  }
  close $channel
  set per_block [scan_bits scan_out [[[ord::get_db] findMaster $::env(SCAN_BLOCK)] getMTerms]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SCAN_BLOCK)} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {_([0-9]+)$} $name -> index] && ![regexp {\[([0-9]+)\]} $name -> index]} {
      error "no copy index in $name"
    }
    for {set chain 0} {$chain < $per_block} {incr chain} {
      set iterm [$inst findITerm "scan_out\[$chain\]"]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
        $iterm connect $net
      }
      set domain [dict get $last_domain $chain]
      if {![regexp {^([^/]+)/rise$} $domain -> clock_pin]} {
        error "block chain $chain ends in domain $domain"
      }
      set clock_net [[$inst findITerm $clock_pin] getNet]
      set port "scan_out\[[expr {$index * $per_block + $chain}]\]"
      set latch_name "scan_lockup_block_${index}_$chain"
      set pin [pin_location $port]
      set core [$block getCoreArea]
      set x [expr {min(max([lindex $pin 0], [ord::dbu_to_microns [$core xMin]] + 2.0), [ord::dbu_to_microns [$core xMax]] - 2.0)}]
      set y [expr {min(max([lindex $pin 1], [ord::dbu_to_microns [$core yMin]] + 2.0), [ord::dbu_to_microns [$core yMax]] - 2.0)}]
      lassign [add_latch $latch_name $net $clock_net [list $x $y]] latch latch_net
      take_port $port $latch_net
      lappend block_chains [dict create instance $name chain $chain scan_out $port \
        lockup_latch $latch_name domain $domain]
    }
  }
}

# scan_en buffer tree: leaves over runs of the stitching order, then trunks
set scan_enable [port_net scan_en]
set enable_pins {}
foreach flop $all_flops {
  lappend enable_pins [$flop findITerm SE]
}
foreach iterm [$scan_enable getITerms] {
  if {![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    lappend enable_pins $iterm
  }
}

proc build_level {pins loads master prefix} {
  set block [ord::get_db_block]
  set drivers {}
  for {set start 0} {$start < [llength $pins]} {incr start $loads} {
    set group [lrange $pins $start [expr {$start + $loads - 1}]]
    set index [llength $drivers]
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set net [odb::dbNet_create $block "${prefix}_${index}_net"]
    [$buffer findITerm Y] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $group {
      $pin disconnect
      $pin connect $net
      lassign [center [$pin getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    $buffer setLocation [ord::microns_to_dbu [expr {$sum_x / $count}]] \
      [ord::microns_to_dbu [expr {$sum_y / $count}]]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  return $drivers
}

set leaves [build_level $enable_pins $leaf_loads $leaf_master scan_enable_leaf]
set trunks [build_level $leaves $trunk_loads $trunk_master scan_enable_trunk]
foreach pin $trunks {
  $pin connect $scan_enable
}
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match scan_enable_* [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# Chain map
set lengths {}
foreach chain $map_chains {
  lappend lengths [dict get $chain length]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan stitch: $chain_count chains, $total flops, lengths $shortest to $longest,\
  [llength $off_chain] flops and latches off the chains"

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_list {items} {
  set quoted {}
  foreach item $items {
    lappend quoted [json_string $item]
  }
  return "\[[join $quoted {, }]\]"
}

file mkdir [file dirname $::env(SCAN_MAP)]
set out [open $::env(SCAN_MAP) w]
puts $out "\{"
puts $out "  \"design\": [json_string [$block getName]],"
puts $out "  \"chains\": \["
set rows {}
foreach chain $map_chains {
  set latch_rows {}
  foreach latch [dict get $chain lockup_latches] {
    lappend latch_rows "\{\"name\": [json_string [dict get $latch name]],\
      \"from\": [json_string [dict get $latch from]], \"to\": [json_string [dict get $latch to]]\}"
  }
  lappend rows "    \{\"index\": [dict get $chain index],\
    \"scan_in\": [json_string [dict get $chain scan_in]],\
    \"scan_out\": [json_string [dict get $chain scan_out]],\
    \"length\": [dict get $chain length],\
    \"domains\": [json_list [dict get $chain domains]],\
    \"first\": [json_string [dict get $chain first]],\
    \"last\": [json_string [dict get $chain last]],\
    \"lockup_latches\": \[[join $latch_rows {, }]\]\}"
}
puts $out [join $rows ",\n"]
puts $out "  \],"
puts $out "  \"synchronizers\": [json_list [dict keys $synchronizers]],"
set rows {}
foreach item $block_chains {
  lappend rows "\{\"instance\": [json_string [dict get $item instance]],\
    \"chain\": [dict get $item chain], \"scan_out\": [json_string [dict get $item scan_out]],\
    \"lockup_latch\": [json_string [dict get $item lockup_latch]],\
    \"domain\": [json_string [dict get $item domain]]\}"
}
puts $out "  \"block_chains\": \[[join $rows {, }]\],"
puts $out "  \"off_chain\": \["
set rows {}
foreach item $off_chain {
  lappend rows "    \{\"name\": [json_string [dict get $item name]],\
    \"cell\": [json_string [dict get $item cell]], \"reason\": [json_string [dict get $item reason]]\}"
}
puts $out [join $rows ",\n"]
puts $out "  \]"
puts $out "\}"
close $out
