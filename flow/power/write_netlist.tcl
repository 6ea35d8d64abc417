# Netlist of a placed database, for gate-level runs on development data.
read_db $::env(POWER_ODB)
write_verilog $::env(POWER_NETLIST)
