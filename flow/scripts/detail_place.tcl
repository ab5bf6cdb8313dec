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

# port buffers and electrical repair on the placement's wire estimate
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design

# scan_en is held constant in both modes, so repair_design passes over it
# and its 8,000 loads.  It is buffered with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(OUT_ODB)

# reports
set reports $::env(REPORT_DIR)
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# crossbar centroid against the sensor
source flow/scripts/crossbar.tcl
lassign [centroid [crossbar_cells]] centroid_x centroid_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "thermal_droop_sensor"} {
    set box [$inst getBBox]
    set sensor_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set sensor_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
}
puts [format "sensor to crossbar centroid: %.1f um over %d cells" \
  [expr {hypot($centroid_x - $sensor_x, $centroid_y - $sensor_y) / $dbu}] [llength [crossbar_cells]]]

# congestion estimate from a short global route
global_route -verbose -congestion_iterations 2 -allow_congestion -congestion_report_file $reports/congestion.rpt
