# Netlist of a placed database

read_db $::env(PLACED_DB)
write_verilog $::env(PLACED_NETLIST)
