# Failing setup endpoints of a saved stage, one per line, for slack_by_unit.py
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
read_sdc constraints/$::env(LEVEL)_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STAGE) ne "place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0 > $::env(OUT)
