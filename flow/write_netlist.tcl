# Writes the netlist of one stage's database, for a proof against the synthesized netlist.
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
