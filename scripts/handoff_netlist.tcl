# Netlist of a level from its final database, without fill, decap and tap cells

read_db $::env(DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
