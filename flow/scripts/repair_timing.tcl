# slow and fast corners; the macros have a typical view only, read for both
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
set_wire_rc -clock -layer M7
set_routing_layers -signal M2-M7 -clock M6-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use
estimate_parasitics -placement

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

proc cell_counts {} {
  set cells 0
  set fast 0
  set hold 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr fast
    }
    if {[string match HB* [$master getName]] || [string match hold* [$inst getName]]} {
      incr hold
    }
  }
  return [list $cells $fast $hold]
}

report_corners "after the tree"

# setup at the slow corner, SLVT allowed
repair_timing -setup -setup_margin 10 -repair_tns 100
report_corners "after setup repair"

# hold at both corners, with the HB delay cells and without SLVT
set_dont_use {*_ASAP7_75t_SL}
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
# Setup is kept: with setup violations allowed (run r06's first try), hold
# repair put a 111 ps delay cell on reg_req, shared by every path from it,
# and setup at SS fell from -48 to -92 ps.
repair_timing -hold -hold_margin 5
reset_dont_use
set_dont_use $dont_use

detailed_placement
check_placement -verbose
global_connect

write_db $::env(OUT_ODB)

set reports $::env(REPORT_DIR)
file mkdir $reports
estimate_parasitics -placement
report_corners "after repair"
lassign [cell_counts] cells fast hold
puts [format "cells %d, SLVT %d (%.1f%%), hold cells %d" $cells $fast [expr {100.0 * $fast / $cells}] $hold]
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
