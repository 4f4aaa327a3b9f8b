read_db $::env(EQUIV_DB)
write_verilog -remove_cells {TAPCELL_* FILLER*} $::env(EQUIV_NETLIST)
