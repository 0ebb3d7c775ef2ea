# Clock tree figures at the port registers of a routed level, every corner

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -placement
}
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]

# The specification keeps the registers on port paths within 5% of the
# period or 30 ps of the mean arrival, whichever is wider
set share 0.05
set floor_ps 30.0

# Rising-edge latency of a clock pin, midway between early and late
proc latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "is_clock_pin == 1"] {
      lappend pins $pin
    }
  }
  return $pins
}

# Port registers: the first registers behind each input and the last ones
# ahead of each output, clock ports and resets aside
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![regexp {clk|tck|rst_n|scan_en|test_mode} $name]} {
    lappend inputs $port
  }
}
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} { continue }
  dict set port_cells [get_full_name $cell] $cell
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin direction] ne "input"} { continue }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} { continue }
  dict set port_cells [get_full_name $cell] $cell
}

set failed 0
set out [open $::env(OUT) w]
foreach clock [get_clocks *] {
  set clock_name [get_full_name $clock]
  set period [get_property $clock period]
  set limit [expr {max($share * $period, $floor_ps)}]
  set all_pins [all_registers -rise_clock $clock_name -clock_pins -edge_triggered]
  set port_pins {}
  foreach pin $all_pins {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_pins $pin
    }
  }
  foreach corner $::env(CORNERS) {
    set values {}
    foreach pin $all_pins {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} { continue }
      set value [latency $pin $clock_name $corner]
      if {$value ne ""} { lappend values $value }
    }
    if {![llength $values]} {
      puts $out [format "clock %s corner %s: FAIL, no register has an arrival" $clock_name $corner]
      set failed 1
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_values {}
    set worst_pin ""
    set worst_gap 0.0
    foreach pin $port_pins {
      set value [latency $pin $clock_name $corner]
      if {$value eq ""} { continue }
      lappend port_values $value
      set gap [expr {abs($value - $mean)}]
      if {$gap > $worst_gap} {
        set worst_gap $gap
        set worst_pin [get_full_name $pin]
      }
    }
    set verdict PASS
    if {[llength $port_values] && $worst_gap > $limit} {
      set verdict FAIL
      set failed 1
    }
    set summary [format "clock %s corner %s registers %d insertion min %.1f mean %.1f max %.1f skew %.1f ps" \
      $clock_name $corner [llength $values] [tcl::mathfunc::min {*}$values] $mean \
      [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    if {[llength $port_values]} {
      append summary [format "; port registers %d from %.1f to %.1f, worst %.1f ps off the mean (at most %.1f) at %s: %s" \
        [llength $port_values] [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values] \
        $worst_gap $limit $worst_pin $verdict]
    } else {
      append summary "; no port registers"
    }
    puts $summary
    puts $out $summary
  }
}
close $out
if {$failed} {
  puts "clock report: FAIL"
  exit 1
}
