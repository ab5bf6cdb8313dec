set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef macros/thermal_droop_sensor.lef
source flow/scripts/libraries.tcl

read_verilog $::env(NETLIST)
link_design txb
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the measured areas: 1.5:1 at 48% of the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.48
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# The die, margins included, is 1.5:1. Its height is a whole number of
# 0.54 um steps, so that the die width (1.5 times) less the margins falls
# on the site grid and the core height on the row grid. The step is taken
# down, because the next one up would exceed the specification's 42,000 um2.
set site_width 0.054
set row_height 0.270
set margin [expr {10 * $row_height}]
set step 0.54
set side [expr {(5 * $margin + sqrt($margin * $margin + 6 * $core_area)) / 3.0}]
set die_height [expr {floor($side / $step) * $step}]
set die_width [expr {1.5 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.0f um2 -> %.3f x %.3f um (%.1f%%), die %.3f x %.3f um (%.0f um2)" \
  $cell_area $macro_area $core_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height [expr {$die_width * $die_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros by master and index
proc macros_of {master_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]} {
      set name [string map {\\ {}} [$inst getName]]
      if {![regexp {\[(\d+)\]} $name -> index]} {
        set index 0
      }
      lappend found [list $index $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

set banks [macros_of fakeram_256x64]
set staging [macros_of fakeregfile_*]
set sensor [lindex [macros_of thermal_droop_sensor] 0]
if {[llength $banks] != 16 || [llength $staging] != 8 || $sensor eq ""} {
  error "expected 16 banks, 8 staging macros and the sensor, found [llength $banks], [llength $staging] and [llength $sensor]"
}

# Macro origins are snapped so that the first signal pin lands on its
# layer's routing track, which keeps mirrored copies on track too.  The
# snap moves up and right, or down and left for a negative direction.
proc place_on_track {inst x y orient {direction 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        break
      }
      break
    }
    set pin_box [$iterm getBBox]
    break
  }
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
    set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set shift [expr {($origin - $center) % $step}]
    if {$direction < 0 && $shift > 0} {
      set shift [expr {$shift - $step}]
    }
    lassign [$inst getLocation] lx ly
    $inst setLocation $lx [expr {$ly + $shift}]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set shift [expr {($origin - $center) % $step}]
    if {$direction < 0 && $shift > 0} {
      set shift [expr {$shift - $step}]
    }
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $shift}] $ly
  }
  $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

set bank_width 16.72
set bank_height 42.0
set stage_width 8.36
set stage_height 28.0
set bank_channel 12.0
set stage_channel 12.0
set stage_gap 8.0
set output_band 10.0

# staging columns near the east edge, pins facing their shared channel
set stage_right [expr {$core_right - $output_band}]
set column_a [expr {$stage_right - 2 * $stage_width - $stage_channel}]
set column_b [expr {$stage_right - $stage_width}]
set stack_bottom [expr {$core_y + ($core_height - 4 * $stage_height) / 2}]
foreach column [list [lrange $staging 0 3] [lrange $staging 4 7]] x [list $column_a $column_b] orient {MY R0} {
  set y $stack_bottom
  foreach inst [lreverse $column] {
    place_on_track $inst $x $y $orient
    set y [expr {[[$inst getBBox] yMax] / double($dbu)}]
  }
}

# banks in facing pairs along the north and south edges
set pair_width [expr {2 * $bank_width + $bank_channel}]
set bank_west [expr {$column_a - $stage_gap - 4 * $pair_width}]
if {$bank_west - $core_x < 10.0} {
  error [format "core too narrow: %.1f um left for the request column" [expr {$bank_west - $core_x}]]
}
foreach inst [lrange $banks 0 7] index {0 1 2 3 4 5 6 7} {
  set x [expr {$bank_west + ($index / 2) * $pair_width + ($index % 2) * ($bank_width + $bank_channel)}]
  place_on_track $inst $x [expr {$core_top - $bank_height}] [expr {$index % 2 ? "R0" : "MY"}] -1
}
foreach inst [lrange $banks 8 15] index {0 1 2 3 4 5 6 7} {
  set x [expr {$bank_west + ($index / 2) * $pair_width + ($index % 2) * ($bank_width + $bank_channel)}]
  place_on_track $inst $x $core_y [expr {$index % 2 ? "MX" : "R180"}]
}

# Sensor at the centre of the crossbar.  A trial placement with the pins
# on their edges, discarded afterwards, shows where the data flow puts the
# crossbar between the bank channels and the staging columns.  The sensor
# goes to the centroid of its cells along the band and to the band's centre
# line across it.  It waits outside the core during the trial, because its
# keep-out would push the crossbar away from wherever it stood.  The pins
# keep the places the trial gave them.
source flow/scripts/crossbar.tcl
set band_west $bank_west
set band_east $column_a
set band_south [expr {$core_y + $bank_height}]
set band_north [expr {$core_top - $bank_height}]
set sensor_size 14.0
set halo 4.0
$sensor setLocation 0 0
$sensor setPlacementStatus FIRM

global_placement -skip_io -density 0.6 -overflow 0.3
source flow/scripts/pins.tcl
global_placement -density 0.6 -overflow 0.3
lassign [centroid [crossbar_cells]] centroid_x centroid_y
set reach [expr {$sensor_size / 2 + $halo + 2.0}]
set sensor_x [expr {min(max($centroid_x / $dbu, $band_west + $bank_channel + $reach), $band_east - $reach)}]
set sensor_y [expr {($band_south + $band_north) / 2}]
puts [format "crossbar centroid (%.1f, %.1f) um, sensor centre (%.1f, %.1f) um" \
  [expr {$centroid_x / $dbu}] [expr {$centroid_y / $dbu}] $sensor_x $sensor_y]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus NONE
  }
}
place_on_track $sensor [expr {$sensor_x - $sensor_size / 2}] [expr {$sensor_y - $sensor_size / 2}] R0

# sensor keep-out: no cells and no M1 to M5 over its halo
set keepout [$sensor getBBox]
# Its lower and upper edges are moved out to the middle of a row: on a row
# boundary the M1 and M2 rails would be cut under the blockage.
set row_step [expr {round($row_height * $dbu)}]
set row_origin [expr {[$core yMin] + $row_step / 2}]
set keepout_y0 [expr {[$keepout yMin] - round($halo * $dbu)}]
set keepout_y1 [expr {[$keepout yMax] + round($halo * $dbu)}]
set keepout_y0 [expr {$keepout_y0 - ($keepout_y0 - $row_origin) % $row_step}]
set keepout_y1 [expr {$keepout_y1 + ($row_origin - $keepout_y1) % $row_step}]
set keepout_box [list [expr {[$keepout xMin] - round($halo * $dbu)}] $keepout_y0 \
                      [expr {[$keepout xMax] + round($halo * $dbu)}] $keepout_y1]
odb::dbBlockage_create $block {*}$keepout_box
foreach name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[$block getTech] findLayer $name] {*}$keepout_box
}
lassign $keepout_box keep_x0 keep_y0 keep_x1 keep_y1

# rows around macros and clear of the keep-out, taps every 25 um
cut_rows -halo_width_x 2 -halo_width_y 2
set crossing {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $keep_y1 && [$box yMax] > $keep_y0 && [$box xMin] < $keep_x1 && [$box xMax] > $keep_x0} {
    lappend crossing $row
  }
}
foreach row $crossing {
  set box [$row getBBox]
  set site [$row getSite]
  set step [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] x0 y
  set x1 [$box xMax]
  odb::dbRow_destroy $row
  # a piece shorter than the M5 strap pitch (5.4 um) may meet no strap
  set shortest [expr {round(6.0 * $dbu) / $step}]
  set west_sites [expr {($keep_x0 - $x0) / $step}]
  if {$west_sites >= $shortest} {
    odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $step
  }
  set east_x [expr {$x0 + (($keep_x1 - $x0 + $step - 1) / $step) * $step}]
  set east_sites [expr {($x1 - $east_x) / $step}]
  if {$east_sites >= $shortest} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
  }
}
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(OUT_ODB)
