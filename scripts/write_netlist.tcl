# Verilog netlist of a database: NETLIST_DB in, NETLIST_OUT out
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
