read_db $::env(IN_ODB)
source flow/scripts/libraries.tcl
read_sdc $::env(SDC)
set_thread_count 4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

set density 0.60

# pins follow a first placement made without them
global_placement -skip_io -density $density
source flow/scripts/pins.tcl

# Routability mode stays off: it loops on the clock net's estimate
# without lowering the congestion, and the global route after detailed
# placement reports the overflow instead.
global_placement -timing_driven -density $density
global_connect

write_db $::env(OUT_ODB)
