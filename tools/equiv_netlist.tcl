read_db $::env(STAGE_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(STAGE_NETLIST)
