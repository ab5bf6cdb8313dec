# Filler in every free site of every row, the supplies connected, and the
# final database, DEF and netlist. Decap cells are left out: put in after
# routing, they can break spacing to the wires.
source flow/scripts/libraries.tcl
read_db $::env(IN_ODB)
read_sdc $::env(SDC)
set_thread_count 4

filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
check_placement -verbose
global_connect

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
# the netlist without filler and tap cells, which have no function
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUT_V)
