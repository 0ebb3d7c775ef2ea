# Timing ECO on the routed database: repair against extracted wires, then
# route again only the nets whose pins changed

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics, read at every corner
proc extract_and_read {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set spef [file rootname $::env(ECO_OUT)].spef
extract_and_read $spef

proc report_slack {label} {
  puts [format "eco %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
}
report_slack before

# Instances as they stand, to find what the repair changed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair with the flow's margins, hold last so that no new hold miss stays.
# Where the level sets a slew margin, long routed nets are buffered first,
# since timing repair alone leaves their transition over the library limit.
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -skip_cell_moves
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement

# Wires of every net on a new, resized or moved instance go, so that the
# router draws them again
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed instances new, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental

# Detailed routing of the open nets, fill and supply connections
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_and_read $spef
report_slack after
write_db $::env(ECO_OUT)
