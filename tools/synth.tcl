# Synthesis of one level, run as: gatesyn tools/synth.tcl
# Settings come from the environment that the Makefile exports.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "synthesis setting $name is not given"
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

# Libraries, slow corner first so that it sets the units; macros last
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS none] {
  if {$lib ne "none"} {
    read_liberty $lib
  }
}

set_thread_count [setting THREADS 8]

# Register rules
# Registers keep their names and stored polarity, so that the netlist pairs
# with the RTL in the equivalence check and in the sign-off rtl check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DFFHQx4 has no scan twin; every other flop has one.
set_dont_use [setting SYNTH_DONT_USE]

# RTL
set rtl_args [list -top $top -ignore_assertions]
foreach dir [setting SYNTH_INCLUDE_DIRS none] {
  if {$dir ne "none"} {
    lappend rtl_args -include $dir
  }
}
foreach parameter [setting SYNTH_PARAMETERS none] {
  if {$parameter ne "none"} {
    lappend rtl_args -parameter $parameter
  }
}
foreach box [setting SYNTH_BLACKBOXES none] {
  if {$box ne "none"} {
    lappend rtl_args -blackbox $box
  }
}
read_rtl {*}$rtl_args {*}[setting SYNTH_FILES]
link_design $top

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -hier -quiet -filter "ref_name == ICGx1_ASAP7_75t_R"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

synthesize -effort [setting SYNTH_EFFORT 2] -stages $out/stages
report_results
write_netlist $out/synth.v
write_register_record $out/registers.tsv
report_cell_usage > $out/synth_stat.txt
report_estimate -path_count 20 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
