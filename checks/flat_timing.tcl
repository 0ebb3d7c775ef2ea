# Flat timing of rewa_eq with the partition's netlist and parasitics in every copy

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {summary message} {
  puts $summary "FAIL: $message"
  close $summary
  exit 1
}

set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set top_dir [setting FLAT_TOP build/signoff/rewa_eq]
set partition_dir [setting FLAT_PARTITION build/signoff/eq_partition]
set top_netlist [setting FLAT_TOP_NETLIST $top_dir/layout/final.v]
set partition_netlist [setting FLAT_PARTITION_NETLIST $partition_dir/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF $top_dir/parasitics/$corner.spef]
set partition_spef [setting FLAT_PARTITION_SPEF $partition_dir/parasitics/$corner.spef]
set no_parasitics [setting FLAT_NO_PARASITICS 0]
set out [setting FLAT_OUT build/checks/flat_timing]
set path_count 10

file mkdir $out
set summary_file $out/${mode}_$corner.txt
set summary [open $summary_file w]
puts $summary "flat timing of rewa_eq, mode $mode, corner $corner"

# Kit Liberty of the corner, every threshold, and the macros' typical view
if {$corner ni {SS FF}} {
  stop $summary "corner $corner is neither SS nor FF"
}
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set libs {}
foreach vt {R L SL} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib

# Missing inputs
set sdc constraints/rewa_eq_$mode.sdc
set missing {}
foreach file [concat $libs [list $top_netlist $partition_netlist $sdc]] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
set parasitics 1
foreach file [list $top_spef $partition_spef] {
  if {![file exists $file]} {
    if {$no_parasitics} {
      set parasitics 0
    } else {
      lappend missing $file
    }
  }
}
if {[llength $missing] > 0} {
  foreach file $missing {
    puts $summary "missing: $file"
  }
  stop $summary "[llength $missing] inputs missing"
}

# Design
foreach lib $libs {
  read_liberty $lib
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design rewa_eq

set partitions [get_cells -filter "ref_name == eq_partition"]
puts $summary "partition copies: [llength $partitions]"
if {[llength $partitions] != 8} {
  stop $summary "the top holds [llength $partitions] copies of eq_partition, not 8"
}

# Parasitics and constraints
# The SDC sets port budgets against the mean clock arrival, which needs the
# wires, so the SPEF comes first. Its loads are then read again, because a
# set_load after the SPEF is otherwise timed without it.
proc read_parasitics {top_spef partition_spef partitions} {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $partition_spef
  }
}

if {$parasitics} {
  read_parasitics $top_spef $partition_spef $partitions
  puts $summary "parasitics: $top_spef, and $partition_spef in each copy"

  # Port references
  # Sign-off times the top with the partitions as Liberty views, so its port
  # budgets count from the top register nearest the mean over the top's own
  # registers. Flattened, the partitions' registers would join that mean about
  # 100 ps later on the tree. A first read of the SDC gives the clocks and case
  # analysis, and the second one takes the top's register as the reference.
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set copy_names [lmap partition $partitions {get_full_name $partition}]
  puts $summary ""
  puts $summary [format "%-10s %8s %12s  %s" clock sinks mean_ns "port reference"]
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[lindex [split [get_full_name $pin] /] 0] in $copy_names} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro]} {
        continue
      }
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        stop $summary "no clock arrival at [get_full_name $pin]"
      }
      lappend sinks [list $pin [expr {($early + $late) / 2}]]
    }
    if {[llength $sinks] == 0} {
      puts $summary [format "%-10s %8d %12s  %s" $name 0 none "none, no top register"]
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set ranked [lmap sink $sinks {
      list [expr {abs([lindex $sink 1] - $mean)}] [get_full_name [lindex $sink 0]] [lindex $sink 0]
    }]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0]
    set port_reference($name) [lindex $nearest 2]
    puts $summary [format "%-10s %8d %12.4f  %s" $name [llength $sinks] [expr {$mean / 1000.0}] [lindex $nearest 1]]
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_parasitics $top_spef $partition_spef $partitions

  # Unannotated drivers
  # A driver whose net reaches no load has no timing, and sign-off's
  # extraction writes no parasitics for it. Such drivers are listed and
  # counted. Any other driver without parasitics fails the check.
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set lines [lmap line [split [string trim $annotation] \n] {string trim $line}]
  set first [lsearch -regexp $lines {^Found \d+ unannotated drivers\.$}]
  set second [lsearch -regexp $lines {^Found \d+ partially unannotated drivers\.$}]
  if {$first != 0 || $second < 0} {
    stop $summary "the parasitic annotation could not be read"
  }
  regexp {\d+} [lindex $lines $first] unannotated
  regexp {\d+} [lindex $lines $second] partial
  set driver_names [lrange $lines 1 [expr {$second - 1}]]
  set partial_names [lrange $lines [expr {$second + 1}] end]
  if {[llength $driver_names] != $unannotated || [llength $partial_names] != $partial} {
    stop $summary "the parasitic annotation lists a driver count that does not match its names"
  }
  set unloaded_file $out/${mode}_${corner}_unloaded.txt
  set unloaded_list [open $unloaded_file w]
  set unloaded 0
  set bare {}
  foreach driver_name $driver_names {
    set pin [get_pins -quiet $driver_name]
    if {[llength $pin] != 1} {
      lappend bare $driver_name
      continue
    }
    # A driver pin on no net at all drives nothing either
    if {[llength [get_nets -quiet -of_objects $pin]] == 0} {
      puts $unloaded_list "$driver_name [get_property [get_cells -of_objects $pin] ref_name] (no net)"
      incr unloaded
      continue
    }
    with_output_to_variable net_report {
      report_net $pin
    }
    if {![regexp {Number of loads: (\d+)} $net_report -> loads]} {
      close $unloaded_list
      stop $summary "the net of $driver_name could not be read"
    }
    if {$loads > 0} {
      lappend bare $driver_name
      continue
    }
    puts $unloaded_list "$driver_name [get_property [get_cells -of_objects $pin] ref_name]"
    incr unloaded
  }
  close $unloaded_list
  set bare [concat $bare $partial_names]
  puts $summary ""
  puts $summary "parasitics: $unannotated drivers unannotated and $partial partially annotated"
  puts $summary "parasitics: $unloaded drivers without a load, listed in [file tail $unloaded_file]"
  foreach driver_name $bare {
    puts $summary "no parasitics on a loaded net: $driver_name"
  }
} else {
  read_sdc $sdc
  puts $summary "parasitics: none, so wires are not timed and clocks are ideal (FLAT_NO_PARASITICS)"
}

# The macros have a typical view only, so they carry a wider derate.
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# Constraints as timed
# Every port delay must count from a register chosen above. A delay that the
# second read did not replace would still count from the ideal edge.
set sdc_written $out/${mode}_$corner.sdc
write_sdc $sdc_written
if {$parasitics} {
  set chosen [lmap {name pin} [array get port_reference] {get_full_name $pin}]
  set handle [open $sdc_written]
  set port_delays 0
  while {[gets $handle line] >= 0} {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    incr port_delays
    if {![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> reference] || $reference ni $chosen} {
      close $handle
      stop $summary "a port delay counts from no chosen register: $line"
    }
  }
  close $handle
  if {$port_delays == 0} {
    stop $summary "[file tail $sdc_written] holds no port delay"
  }
  puts $summary "port delays: $port_delays, each from its clock's reference"
}

# Worst slack per clock
set negative 0
puts $summary ""
puts $summary [format "%-10s %12s %12s" clock setup_ns hold_ns]
foreach clock [get_clocks *] {
  set name [get_full_name $clock]
  set row [format "%-10s" $name]
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -to $clock -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      append row [format " %12s" none]
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    append row [format " %12.4f" [expr {$slack / 1000.0}]]
    if {$slack < 0} {
      set negative 1
      set from [get_full_name [get_property [lindex $ends 0] startpoint]]
      set to [get_full_name [get_property [lindex $ends 0] endpoint]]
      lappend misses [format "%-10s %-5s %10.4f  %s -> %s" $name $delay [expr {$slack / 1000.0}] $from $to]
    }
  }
  puts $summary $row
}
if {[info exists misses]} {
  puts $summary ""
  puts $summary "worst negative path of each clock"
  puts $summary [join $misses \n]
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded > $out/${mode}_${corner}_clock_setup_paths.txt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded > $out/${mode}_${corner}_clock_hold_paths.txt

# Worst paths across a partition boundary
set boundary [get_pins -of_objects $partitions]
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  puts $summary ""
  puts $summary "worst $check paths across a partition boundary"
  set ends [find_timing_paths -path_delay $delay -through $boundary \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
    set slack [get_property $end slack]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    puts $summary [format "%10.4f  %s -> %s" [expr {$slack / 1000.0}] $from $to]
    if {$slack < 0} {
      set negative 1
    }
  }
}
report_checks -path_delay max -through $boundary -group_path_count 3 -format full_clock_expanded > $out/${mode}_${corner}_setup_paths.txt
report_checks -path_delay min -through $boundary -group_path_count 3 -format full_clock_expanded > $out/${mode}_${corner}_hold_paths.txt

# Verdict
# A loaded net without parasitics is timed as a bare pin load, which hides a
# wrong SPEF or path, so any such net fails the check.
puts $summary ""
set failed 0
if {$negative} {
  puts $summary "FAIL: negative slack"
  set failed 1
}
if {$parasitics && [llength $bare] > 0} {
  puts $summary "FAIL: loaded nets without parasitics, [llength $bare] of them"
  set failed 1
}
if {!$failed} {
  if {$parasitics} {
    puts $summary "PASS"
  } else {
    puts $summary "PASS without parasitics, which is no sign-off figure"
  }
}
close $summary
exit $failed
