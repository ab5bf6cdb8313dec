# Spare cells for metal-only fixes, placed in clusters where the registers
# are, after global placement and scan stitching (implementation plan,
# section Spare cells).
#
# Each cluster holds the same mix at the regular threshold, every input tied
# low through the cluster's two tie cells and every output left open. The
# combinational spares, the tie cells and the tie nets are marked dont_touch;
# the spare flip-flops are left free, and their clock pins join the clock
# root, so that the tree builder clocks them from the tree like any register.
# They are plain flip-flops, not scan cells, and stay off the scan chains.
#
# Sites: the core is cut into 8 x 6 tiles; a tile with 20 registers or more
# gets a cluster at its registers' centroid. Clusters are then added at the
# registers furthest from every cluster until none is further than
# SPARE_SPREAD (22 um, which leaves 3 um of the plan's 25 um reach for
# legalisation). Each site is moved to the nearest point on a 1 um grid that
# lies inside the core by 2 um, outside every macro by 2 um (the sensor by
# its 4 um halo and 2 um more), and in a window whose global-route use on M2
# to M5 (MAP, written by spare_map.tcl) is under 0.80.
#
# IN_ODB, MAP, OUT_ODB
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set tiles_x 8
set tiles_y 6
set tile_registers 20
set spread [expr {22.0 * $dbu}]
set use_limit 0.80
set window 5.0
set core_margin [expr {2.0 * $dbu}]
set macro_margin [expr {2.0 * $dbu}]
set sensor_margin [expr {(4.0 + 2.0) * $dbu}]

proc fail {message} {
  puts "spares: $message"
  exit 1
}

# the mix of one cluster: kind, master, count
set mix {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  inv1  INVx1_ASAP7_75t_R   2
  inv4  INVx4_ASAP7_75t_R   1
  buf2  BUFx2_ASAP7_75t_R   2
  buf4  BUFx4_ASAP7_75t_R   1
  ao21  AO21x1_ASAP7_75t_R  1
  oa21  OA21x2_ASAP7_75t_R  1
  xor2  XOR2x1_ASAP7_75t_R  1
  dff   DFFHQNx1_ASAP7_75t_R 2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
foreach {kind name count} $mix {
  if {[$db findMaster $name] eq "NULL"} {
    fail "no master $name"
  }
}

# global-route use by window
set use [dict create]
set map [open $::env(MAP)]
gets $map
while {[gets $map line] >= 0} {
  lassign [split $line ,] x0 y0 ratio
  dict set use [expr {int(round($x0 / $window))}],[expr {int(round($y0 / $window))}] $ratio
}
close $map
if {[dict size $use] == 0} {
  fail "the map $::env(MAP) is empty"
}

set core [$block getCoreArea]
set boxes {}
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set pad [expr {[$inst getName] eq "u_sensor" ? $sensor_margin : $macro_margin}]
    lappend boxes [list [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
      [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    if {[string match spare_* [$inst getName]]} {
      fail "the database already holds spare cells"
    }
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $registers] == 0} {
  fail "no registers"
}

proc allowed {x y} {
  set core $::core
  if {$x < [$core xMin] + $::core_margin || $x > [$core xMax] - $::core_margin ||
      $y < [$core yMin] + $::core_margin || $y > [$core yMax] - $::core_margin} {
    return 0
  }
  foreach box $::boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  set key [expr {int($x / ($::window * $::dbu))}],[expr {int($y / ($::window * $::dbu))}]
  if {![dict exists $::use $key]} {
    return 0
  }
  set ratio [dict get $::use $key]
  return [expr {$ratio ne "nan" && $ratio < $::use_limit}]
}

# the allowed point nearest to (x, y), searched on a 1 um grid within 15 um
proc nearest_allowed {x y} {
  set step $::dbu
  set best {}
  for {set dx -15} {$dx <= 15} {incr dx} {
    for {set dy -15} {$dy <= 15} {incr dy} {
      set d [expr {hypot($dx, $dy)}]
      if {$best ne "" && $d >= [lindex $best 0]} {
        continue
      }
      set px [expr {round($x + $dx * $step)}]
      set py [expr {round($y + $dy * $step)}]
      if {[allowed $px $py]} {
        set best [list $d $px $py]
      }
    }
  }
  if {$best eq ""} {
    fail [format "no allowed site within 15 um of (%.1f, %.1f)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
  return [lrange $best 1 2]
}

# tile sites
set sites {}
set tile_w [expr {double([$core xMax] - [$core xMin]) / $tiles_x}]
set tile_h [expr {double([$core yMax] - [$core yMin]) / $tiles_y}]
for {set i 0} {$i < $tiles_x} {incr i} {
  for {set j 0} {$j < $tiles_y} {incr j} {
    set x0 [expr {[$core xMin] + $i * $tile_w}]
    set y0 [expr {[$core yMin] + $j * $tile_h}]
    set n 0
    set sum_x 0.0
    set sum_y 0.0
    foreach r $registers {
      lassign $r x y
      if {$x >= $x0 && $x < $x0 + $tile_w && $y >= $y0 && $y < $y0 + $tile_h} {
        incr n
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {$n >= $tile_registers} {
      lappend sites [nearest_allowed [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
    }
  }
}

# distance from each register to its nearest site
proc distances {} {
  set result {}
  foreach r $::registers {
    lassign $r x y
    set nearest 1e30
    foreach s $::sites {
      set nearest [expr {min($nearest, hypot($x - [lindex $s 0], $y - [lindex $s 1]))}]
    }
    lappend result $nearest
  }
  return $result
}

# sites added at the furthest registers, at the centroid of the registers
# near the furthest one that no site reaches yet
while {1} {
  set d [distances]
  set far -1
  set far_d 0
  for {set k 0} {$k < [llength $d]} {incr k} {
    if {[lindex $d $k] > $far_d} {
      set far_d [lindex $d $k]
      set far $k
    }
  }
  if {$far_d <= $spread} {
    break
  }
  if {[llength $sites] >= 100} {
    fail "100 clusters and still a register [format %.1f [expr {$far_d / $dbu}]] um from the nearest"
  }
  lassign [lindex $registers $far] fx fy
  set n 0
  set sum_x 0.0
  set sum_y 0.0
  for {set k 0} {$k < [llength $d]} {incr k} {
    lassign [lindex $registers $k] x y
    if {[lindex $d $k] > $spread && hypot($x - $fx, $y - $fy) < $spread} {
      incr n
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set site [nearest_allowed [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
  puts [format "site added at (%.1f, %.1f) for %d registers, the furthest %.1f um from a cluster" \
    [expr {[lindex $site 0] / double($dbu)}] [expr {[lindex $site 1] / double($dbu)}] $n [expr {$far_d / $dbu}]]
  lappend sites $site
}
puts [format "spare clusters: %d; every register within %.1f um of a site" [llength $sites] [expr {[tcl::mathfunc::max {*}[distances]] / $dbu}]]

# clusters: three rows of cells about the site, left to legalisation
set clock_net [[$block findBTerm clk] getNet]
set row_height [expr {round(0.270 * $dbu)}]
set pitch [expr {round(1.0 * $dbu)}]
set count 0
set index 0
set untouched {}
set untouched_nets {}
foreach site $sites {
  lassign $site sx sy
  set prefix [format "spare_%02d" $index]
  set ties {}
  foreach t {0 1} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo_$t]
    set net [odb::dbNet_create $block ${prefix}_tie${t}_net]
    [$tie findITerm L] connect $net
    lappend untouched $tie
    lappend ties $tie $net
  }
  set cells [list [lindex $ties 0] [lindex $ties 2]]
  set pin 0
  foreach {kind name count_of} $mix {
    for {set k 0} {$k < $count_of} {incr k} {
      set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_${kind}_$k]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect [lindex $ties [expr {2 * ($pin % 2) + 1}]]
          incr pin
        }
      }
      if {![[$inst getMaster] isSequential]} {
        lappend untouched $inst
      }
      lappend cells $inst
    }
  }
  foreach {tie net} $ties {
    lappend untouched_nets $net
  }
  set k 0
  foreach inst $cells {
    set col [expr {$k % 6}]
    set row [expr {$k / 6}]
    $inst setLocation [expr {$sx + ($col - 3) * $pitch}] [expr {$sy + ($row - 1) * $row_height}]
    $inst setPlacementStatus PLACED
    incr k
    incr count
  }
  incr index
}
# supplies first: global_connect passes over cells marked dont_touch
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
foreach net $untouched_nets {
  $net setDoNotTouch 1
}
puts "spare cells inserted: $count in [llength $sites] clusters"

write_db $::env(OUT_ODB)
