# Bad input for the clock report: the register behind one output port gets
# its clock through a chain of added buffers, so that it stands far off the
# tree's mean arrival. The result is written to a database of its own.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/$::env(LEVEL)_func.sdc

set start [lindex [get_fanin -to [get_ports $::env(FAULT_PORT)] -startpoints_only -flat] 0]
set cell [get_cells -of_objects $start]
set clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
puts "clock fault: delaying [get_full_name $clock_pin]"
for {set i 0} {$i < $::env(FAULT_BUFFERS)} {incr i} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $clock_pin] -buffer_name clock_fault
}
write_db $::env(FAULT_ODB)
