set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
define_corners slow fast
foreach corner {slow fast} kit {SS FF} sensor {ss ff} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit}_nldm_*]] 0]
    }
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
  read_liberty -corner $corner macros/thermal_droop_sensor_$sensor.lib
}

read_db $::env(IN_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_thread_count 4

source $::env(PLATFORM_DIR)/setRC.tcl
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use

# M6 and M7 carry the read-data bits across the sensor's keep-out, where M1
# to M5 are blocked, so they keep more of their tracks. M2 is held back for
# pin access.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

set reports $::env(REPORT_DIR)
file mkdir $reports

proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts [format "%s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" \
      $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }
}

# The router stops after ten rounds with the overflow it has left, which is
# reported per layer below, since each round takes about a minute here.
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/congestion.rpt

# Repair on the global routes' parasitics, at SS for setup and at FF for
# hold, with the same cells as after the tree; moved and new cells are routed
# again incrementally. Clock nets are left alone.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_corners "global route before repair"
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
set_dont_use {*_ASAP7_75t_SL}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
# Setup is kept: with setup violations allowed (run r06's first try), hold
# repair put a 111 ps delay cell on reg_req, shared by every path from it,
# and setup at SS fell from -48 to -92 ps.
repair_timing -hold -hold_margin 5
reset_dont_use
set_dont_use $dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt
check_placement -verbose
global_connect

# ASAP7's technology LEF has no antenna rules and the kit has no diode, so
# the check is run and a violation is mended with jumpers.
check_antennas -report_file $reports/antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -jumper_only -iterations 3
  check_antennas -report_file $reports/antenna_after.rpt
}

write_guides $::env(OUT_GUIDES)
write_db $::env(OUT_ODB)

# timing on the global routes
estimate_parasitics -global_routing
report_corners "global route after repair"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
