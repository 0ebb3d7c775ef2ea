# Timing of a saved stage in one mode: setup at the slow corner, hold at the fast one

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)

# Port budgets count from the tree's mean arrival once the tree exists, so
# the constraints are read after the parasitics in that case
set mode $::env(MODE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STAGE) eq "place"} {
  read_sdc constraints/$::env(LEVEL)_$mode.sdc
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  if {$::env(STAGE) eq "final"} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(SPEF)
    }
  } else {
    estimate_parasitics -placement
  }
  read_sdc constraints/$::env(LEVEL)_$mode.sdc
  set_propagated_clock [all_clocks]
}

set out $::env(OUT)
set summary [format "mode %s stage %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
  $mode $::env(STAGE) [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min] [total_negative_slack -min]]
puts $summary
set channel [open $out w]
puts $channel $summary
close $channel
report_checks -path_delay max -format end -group_path_count 10 >> $out
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $out
report_checks -path_delay min -format end -group_path_count 10 >> $out
report_check_types -max_slew -max_capacitance -violators >> $out
