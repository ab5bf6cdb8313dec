# Global-route use of M2 to M5 in 5 um windows, for placing the spare
# clusters (on the global placement) and for checking them (on the run's
# own global route). With ROUTE=1 the script first routes the database
# globally with the global-route stage's layers and adjustments; otherwise
# it reads the use that the database already holds. Gcells inside a macro
# are left out, since the macro's blockage counts there as use. A window
# with fewer than 10 tracks outside macros is written as nan.
#
# IN_ODB, OUT_CSV, and optional ROUTE (1 or 0)
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set window 5.0

if {[info exists ::env(ROUTE)] && $::env(ROUTE)} {
  set_thread_count 4
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3-M5 0.25
  set_global_routing_layer_adjustment M6 0.15
  set_global_routing_layer_adjustment M7 0.15
  global_route -allow_congestion -congestion_iterations 2
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "spare_map: the database has no global-route grid"
  exit 1
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_macro {x y} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set layers {}
foreach name {M2 M3 M4 M5} {
  lappend layers [$tech findLayer $name]
}
set total_use 0.0
set usage [dict create]
set capacity [dict create]
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  set x [lindex $grid_x $i]
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    set y [lindex $grid_y $j]
    if {[in_macro $x $y]} {
      continue
    }
    set key [expr {int($x / ($window * $dbu))}],[expr {int($y / ($window * $dbu))}]
    foreach layer $layers {
      set use [$grid getUsage $layer $i $j]
      set tracks [$grid getCapacity $layer $i $j]
      if {[dict exists $capacity $key]} {
        dict set usage $key [expr {[dict get $usage $key] + $use}]
        dict set capacity $key [expr {[dict get $capacity $key] + $tracks}]
      } else {
        dict set usage $key $use
        dict set capacity $key $tracks
      }
      set total_use [expr {$total_use + $use}]
    }
  }
}
if {$total_use == 0} {
  puts "spare_map: the grid holds no use; the database has not been routed globally"
  exit 1
}

set out [open $::env(OUT_CSV) w]
puts $out "x0,y0,use"
foreach key [lsort -dictionary [dict keys $capacity]] {
  lassign [split $key ,] wi wj
  set tracks [dict get $capacity $key]
  set ratio [expr {$tracks < 10 ? "nan" : [format %.3f [expr {double([dict get $usage $key]) / $tracks}]]}]
  puts $out [format "%.1f,%.1f,%s" [expr {$wi * $window}] [expr {$wj * $window}] $ratio]
}
close $out
puts "spare_map: [dict size $capacity] windows of $window um written to $::env(OUT_CSV)"
