# Detailed route of the globally routed database, then a check of the
# antenna rules (the kit's technology LEF states none) and of the router's
# own markers, and the database with its routes.
source flow/scripts/libraries.tcl
read_db $::env(IN_ODB)
read_sdc $::env(SDC)
set threads [expr {[info exists ::env(DRT_THREADS)] ? $::env(DRT_THREADS) : 8}]
set_thread_count $threads

if {![grt::have_routes]} {
  error "the input database has no global routes"
}

set reports $::env(REPORT_DIR)
file mkdir $reports

# M2 to M7 carry signals and clock leaves, M6 and M7 the clock's upper
# nets, as in global routing. M1 is left to the cells' pins.
set_routing_layers -signal M2-M7 -clock M6-M7
# The router stops at zero markers or after DRT_END_ITER iterations, and
# the stage fails on any marker left, after writing the database for a look.
set end_iter [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
detailed_route -output_drc $reports/route_drc.rpt \
  -droute_end_iter $end_iter \
  -output_maze $reports/maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

check_antennas -report_file $reports/antenna.rpt
set markers [detailed_route_num_drvs]
puts "router markers after the last iteration: $markers"

write_db $::env(OUT_ODB)
if {$markers > 0} {
  file copy -force $::env(OUT_ODB) $::env(OUT_ODB).failed
  error "$markers router markers left after $end_iter iterations"
}
