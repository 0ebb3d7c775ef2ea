# eq_partition ports, common to every mode

# Port drive and load
# The timing views are written without drivers, since the model writer would
# count the clock port's driver into every arc.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
}
set_load 10 [all_outputs]
# An output's transition at the pin is held well inside the library's 320 ps,
# since the top adds its own wire after it and the timing views carry the
# partition's wire to the pin.
set_max_transition 200 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The macros have a typical view only, so they carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl

# Every port is registered next to its pin, and the top level has 400 ps of
# each cycle outside it.
set outside 400

# Core ports
# Scan outputs take the core clock alone. Chains carry data only in shift,
# where core_clk and ring_clk come from one tester edge, so this budget
# serves a chain that ends in either domain.
set core [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n tone_* ch_valid ch_half ch_block* ch_index* ch_data* bist_start scan_cg_force scan_in*}]
set core_outputs [get_ports {ch_credit llr_* bist_done bist_fail* scan_out*}]
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring ports
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_*}]
set_input_delay {*}$ring -max $outside $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $outside [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]
