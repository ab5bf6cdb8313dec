read_db $::env(IN_ODB)

# abstract: pins and outline, with every used layer covered whole;
# abstract_lef.py then cuts the pins out of the obstructions
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)

# netlist with supply pins, without the filler and tap cells that final.v
# leaves out too
write_verilog -include_pwr_gnd -remove_cells {FILLER* TAPCELL*} $::env(OUT_PG_V)
