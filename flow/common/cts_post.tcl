# SRAM clock taps, then timing repair against the propagated clock

# The tree builder balances the SRAM clock pins with the registers. Each
# macro, or each clock gate that drives only macros, is then moved up its
# branch so that its clock pin arrives about tap_lead ahead of the
# registers: one or more buffer stages are skipped, and each macro gets a
# tap buffer of its own beside the pin. The lead is to cover the macros'
# 50 ps hold without buffers on every macro input; the lead reached for
# each macro is printed, and the best trial stays even when it falls short.
set block [ord::get_db_block]
set tap_lead 60.0
set levels_up 3
set tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]

estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Arrival of the rising edge at a pin, midway between early and late, at the
# slow corner
proc rise_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin_name]]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc only_macro_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
      return 0
    }
  }
  return 1
}

# Mean latency of the registers
set sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set arrival [rise_arrival "[plain_name $inst]/CLK"]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
}
if {$count == 0} {
  error "no register on core_clk has an arrival"
}
set latency [expr {$sum / $count}]
set target [expr {$latency - $tap_lead}]
puts [format "macro clocks: registers' mean latency %.1f ps over %d flops, macro target %.1f ps" \
  $latency $count $target]

# What moves: a macro's clock pin, or the clock pin of a gate of macros only
set moves {}
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || ![string match fakeram* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set driver [driver_of [$pin getNet]]
  set driver_cell [[$driver getInst] getMaster]
  if {[string match ICG* [$driver_cell getName]]} {
    set gate [$driver getInst]
    if {![only_macro_loads [$pin getNet]]} {
      puts "macro clocks: [plain_name $inst] shares its clock gate with registers and stays"
    } elseif {[lsearch -exact $gates [$gate getName]] < 0} {
      lappend gates [$gate getName]
      lappend moves [list gate [$gate findITerm CLK] [list $pin]]
    }
  } else {
    lappend moves [list macro $pin [list $pin]]
  }
}

# Nets up the branch from a pin, nearest first
proc branch_nets {sink depth} {
  set nets {}
  set net [$sink getNet]
  for {set level 0} {$level <= $depth && $net ne "NULL"} {incr level} {
    lappend nets $net
    set driver [driver_of $net]
    # The climb stops at a clock gate, so a tap never takes a macro's clock
    # from above its gate.
    if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF|CKBUF|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

proc latest {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [rise_arrival [pin_name $pin]]
  }
  return [tcl::mathfunc::max {*}$arrivals]
}

set index 0
foreach move $moves {
  lassign $move kind sink pins
  set home [$sink getNet]
  set nets [branch_nets $sink $levels_up]
  # The tap stands in the channel in front of the pin, clear of the halo,
  # so that legalizing moves it little
  set location [$sink getBBox]
  set x [expr {([$location xMin] + [$location xMax]) / 2}]
  set y [expr {([$location yMin] + [$location yMax]) / 2}]
  set outline [[$sink getInst] getBBox]
  set clear [ord::microns_to_dbu 3.0]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set x [expr {[$outline xMin] - $clear}]
  } else {
    set x [expr {[$outline xMax] + $clear}]
  }
  set core [$block getCoreArea]
  set y [expr {min(max($y, [$core yMin] + $clear), [$core yMax] - $clear)}]

  # Trials: each net up the branch, for a macro behind its tap, since 25 fF
  # of several macros on one branch would slow it for all
  set tap [odb::dbInst_create $block $tap_master "macro_clock_tap_$index"]
  set tap_net [odb::dbNet_create $block "macro_clock_tap_${index}_net"]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  incr index

  set best [list [expr {abs([latest $pins] - $target)}] $home direct]
  foreach net [lrange $nets 1 end] {
    foreach way [expr {$kind eq "macro" ? {tap} : {direct}}] {
      $sink disconnect
      if {$way eq "tap"} {
        $sink connect $tap_net
        [$tap findITerm A] connect $net
      } else {
        $sink connect $net
      }
      estimate_parasitics -placement
      set error [expr {abs([latest $pins] - $target)}]
      if {$error < [lindex $best 0]} {
        set best [list $error $net $way]
      }
      if {$way eq "tap"} {
        [$tap findITerm A] disconnect
      }
    }
  }

  lassign $best error net way
  $sink disconnect
  if {$way eq "tap"} {
    $sink connect $tap_net
    [$tap findITerm A] connect $net
  } else {
    $sink connect $net
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $tap_net
  }
}

detailed_placement
estimate_parasitics -placement
foreach move $moves {
  lassign $move kind sink pins
  foreach pin $pins {
    set arrival [rise_arrival [pin_name $pin]]
    puts [format "macro clocks: %s at %.1f ps, %.1f ps ahead of the registers" \
      [pin_name $pin] $arrival [expr {$latency - $arrival}]]
  }
}

# Ring clock delay
# In shift mode core_clk and ring_clk come from one tester edge and are
# timed together, so the ring tree, much shallower than the core tree, gets
# buffers at its root until it arrives with the core clock. In the other
# modes the two clocks are asynchronous and the delay costs nothing.
proc mean_latency {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

set ring_port [$block findBTerm ring_clk]
if {$ring_port ne "NULL"} {
  set ring_target [mean_latency core_clk]
  set delay_master BUFx2_ASAP7_75t_R
  set box [lindex [$ring_port getBPins] 0]
  set box [$box getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  for {set index 0} {$index < 12} {incr index} {
    set ring_latency [mean_latency ring_clk]
    if {$ring_latency >= $ring_target - 25.0} {
      break
    }
    insert_buffer -net [[$ring_port getNet] getName] -buffer_cell $delay_master \
      -buffer_name ring_clock_delay_$index -net_name ring_clock_delay_${index}_net \
      -location $location
    estimate_parasitics -placement
  }
  puts [format "ring clock: %.1f ps against the core clock's %.1f ps, %d delay buffers" \
    [mean_latency ring_clk] $ring_target $index]
  detailed_placement
  estimate_parasitics -placement
}

# Timing repair against the tree. Port budgets follow the tree's mean
# arrival, so the constraints are read again now that it exists.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
