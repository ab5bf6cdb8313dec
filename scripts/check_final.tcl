# The final database against the specification's figures that sign-off does
# not judge: the SLVT share of all cells (at most 35%) and the sensor's
# distance from the centroid of the crossbar's cells (at most 20 um); cells
# as placed, utilization and the die's aspect (1.5:1) are reported too.
# usage: openroad -no_init -exit -db build/txb/final.odb scripts/check_final.tcl
# from the project's root

set block [ord::get_db_block]
if {$block == "NULL"} {
  puts "FAIL  database: none loaded, give it with -db"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {passed name text} {
  puts [format "%s  %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# cells: every standard cell but filler and tap cells
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  report 0 cells "no standard cells in the database"
  exit 1
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
report [expr {$unplaced == 0}] cells [format "%d cells, %.0f um2, utilization %.1f%% with the macros (%d unplaced instances)" \
  $cells [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $unplaced]
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
report [expr {abs($aspect - 1.5) <= 0.002}] outline [format "die %.2f x %.2f um, %.0f um2, aspect %.4f (1.5 +/- 0.002)" \
  [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}] $aspect]
set share [expr {100.0 * $slvt / $cells}]
report [expr {$share <= 35.0}] slvt-share [format "%.1f%% of %d cells are SLVT (%d; at most 35%%)" $share $cells $slvt]

set sensor [$block findInst u_sensor]
if {$sensor eq "NULL" || ![$sensor isPlaced]} {
  report 0 sensor-centroid "u_sensor missing or not placed"
} else {
  source flow/scripts/crossbar.tcl
  set crossbar [crossbar_cells]
  set registers [llength [lsearch -all -regexp [lmap inst $crossbar {$inst getName}] {^u_texel_crossbar[./]}]]
  set loose [llength [lmap inst $crossbar {expr {[$inst isPlaced] ? [continue] : 1}}]]
  if {$registers == 0} {
    report 0 sensor-centroid "no cell under u_texel_crossbar"
  } elseif {$loose} {
    report 0 sensor-centroid "$loose crossbar cells are not placed"
  } else {
    set box [$sensor getBBox]
    lassign [centroid $crossbar] centroid_x centroid_y
    set distance [um [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $centroid_x, ([$box yMin] + [$box yMax]) / 2.0 - $centroid_y)}]]
    report [expr {$distance <= 20.0}] sensor-centroid [format "%.1f um from the centroid (%.1f, %.1f) of %d crossbar cells, %d of them registers (at most 20)" \
      $distance [um $centroid_x] [um $centroid_y] [llength $crossbar] $registers]
  }
}

if {$failures} {
  puts "check_final: $failures checks failed"
  exit 1
}
puts "check_final: all checks passed"
