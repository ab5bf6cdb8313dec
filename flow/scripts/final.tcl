# Filler in every free site of every row, the supplies connected, and the
# final database, DEF and netlist. Decap cells are left out: put in after
# routing, they can break spacing to the wires.
source flow/scripts/libraries.tcl
read_db $::env(IN_ODB)
read_sdc $::env(SDC)
set_thread_count 4

# one set a threshold flavour, since a gap takes the implant of its neighbours
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect

# A net and an instance of one name cannot both stand in a Verilog module:
# the clock stage names each buffer's output net after the buffer (run r06),
# so such nets get a suffix. Their wires are untouched.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

write_db $::env(OUT_ODB)
write_def $::env(OUT_DEF)
# the netlist without filler and tap cells, which have no function
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(OUT_V)
