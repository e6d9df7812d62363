# Gate-level netlist of one saved stage
read_db $::env(LAYOUT_IN)
write_verilog $::env(NETLIST_OUT)
