# Constraints of one mode as the routed database is timed, written out whole

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Port budgets name the register nearest the tree's mean arrival, which is
# found from the parasitics, so they are read first
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}
read_sdc constraints/$::env(LEVEL)_$::env(MODE).sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)
