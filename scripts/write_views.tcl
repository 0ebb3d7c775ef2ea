# Partition views from a saved stage, one corner in this session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The views' constraints set no input drivers: the model writer would count
# the clock port's driver into every arc. After the tree the port budgets
# count from its mean arrival, so the parasitics come first.
if {$::env(STAGE) eq "final"} {
  set ::clock_tree_built 1
  read_spef -corner $::env(CORNER_NAME) $::env(SPEF)
  read_sdc constraints/$::env(DESIGN_NAME)_views.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc constraints/$::env(DESIGN_NAME)_views.sdc
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNER_NAME)
write_timing_model -corner $corner $::env(VIEWS)/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/$::env(DESIGN_NAME).lef
}
