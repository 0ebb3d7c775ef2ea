# Top power grid: rails and straps for the spine's cells, M7 straps that
# land on the partitions' M6 pins, and an M8 and M9 mesh under the bumps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Spine cells and the mesh
# The bumps stand on a 50 um array with VDD and VSS alternating, so every
# 50 um column and row holds bumps of both nets: each M9 and M8 pitch holds
# one strap of each, centred on the bump line.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 50.0 -offset 23.4
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 50.0 -offset 23.4
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Above M6 the stock via arrays break the kit's cut spacing: cut pitches of
# 0.078 um (V6) and 0.114 um (V8) pass.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions: the M7 straps land on their M6 pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells eq_partition \
  -grid_over_pg_pins -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
