# Partition power grid, M1 to M6, with the M6 straps as pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and straps
# M6 straps are what the top lands on from M7, so they run the full width
# and are offered as pins. The M5 straps stand 2.7 um apart, so that no cell
# is more than one strap pitch of rail from a via stack, and the worst cells
# (clock buffers) draw through two stacks.
define_pdn_grid -name partition -voltage_domains CORE -pins M6
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}
add_pdn_connect -grid partition -layers {M5 M6}

# SRAM macros
# Their supply pins are M4 bands across the whole macro; M5 straps over them
# take the supply down. The halo is half the rows' halo: with equal halos the
# core straps stopped on the rail of the first row beside a macro, which then
# got no via stack and was fed along its length (23 mV in the flow's own drop
# analysis).
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

