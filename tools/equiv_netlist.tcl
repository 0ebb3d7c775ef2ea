# Netlist of a saved layout stage
read_db $::env(ODB)
write_verilog $::env(NETLIST)
