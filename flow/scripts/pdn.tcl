read_db $::env(IN_ODB)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# supply nets
if {[$block findNet VDD_SENSOR] eq "NULL"} {
  set net [odb::dbNet_create $block VDD_SENSOR]
  $net setSpecial
  $net setSigType POWER
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SENSOR -inst_pattern {.*} -pin_pattern {^VDD_SENSOR$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# geometry the mesh is aligned to
set staging_x0 1e12
set staging_x1 -1e12
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "thermal_droop_sensor"} {
    set sensor $inst
  } elseif {[string match fakeregfile_* $master]} {
    set staging_x0 [expr {min($staging_x0, [[$inst getBBox] xMin] / double($dbu))}]
    set staging_x1 [expr {max($staging_x1, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set sensor_box [$sensor getBBox]
set sensor_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / $dbu}]
set sensor_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# M9: VDD on the sensor's vertical line and every 10 um, VSS halfway
# between, so each bump site of the lattice has two straps of its own net
# under it, 5 um either side of its centre.  M8: the same pitch shifted a
# quarter, so the sensor's own strap runs along its centre line between a
# VDD and a VSS strap without cutting either.
set pitch 10.0
set strap_width 1.6
set wide_width 2.0

# One add_pdn_stripe per run of pairs of equal width.  Pairs whose VDD
# line falls inside a widened span get the wide straps, and a lone strap
# fills the edge where its pair does not fit.
proc stripe_runs {layer low high phase wide_spans} {
  upvar pitch pitch strap_width strap_width wide_width wide_width
  set half [expr {$pitch / 2}]
  set first [expr {int(ceil(($low + $wide_width / 2 - $phase) / $pitch))}]
  set runs {}
  for {set k $first} {$phase + $k * $pitch + $half + $wide_width / 2 <= $high} {incr k} {
    set line [expr {$phase + $k * $pitch}]
    set width $strap_width
    foreach wide $wide_spans {
      if {$line >= [lindex $wide 0] && $line <= [lindex $wide 1]} {
        set width $wide_width
      }
    }
    if {[llength $runs] && [lindex $runs end 1] == $width} {
      lset runs end 2 [expr {[lindex $runs end 2] + 1}]
    } else {
      lappend runs [list $line $width 1]
    }
  }
  foreach run $runs {
    lassign $run line width count
    add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$half - $width}] \
      -pitch $pitch -offset [expr {$line - $low}] -number_of_straps $count -starts_with POWER
  }
  set below [expr {[lindex $runs 0 0] - $half}]
  if {$below - $wide_width / 2 >= $low} {
    add_pdn_stripe -grid core -layer $layer -width [lindex $runs 0 1] -nets VSS \
      -pitch $pitch -offset [expr {$below - $low}] -number_of_straps 1
  }
  set above [expr {[lindex $runs end 0] + ([lindex $runs end 2] - 1) * $pitch + $pitch}]
  if {$above + $wide_width / 2 <= $high} {
    add_pdn_stripe -grid core -layer $layer -width [lindex $runs end 1] -nets VDD \
      -pitch $pitch -offset [expr {$above - $low}] -number_of_straps 1
  }
}

# core grid: rails, M5 straps, M8/M9 mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 straps of 216 nm, which halve the 120 nm straps' resistance: on run
# r08's placement the cells at the north edge, 8 um from the last VSS strap
# of M8, were the worst on VSS once the staging columns were mended
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
set bank_rows [list [list $core_y0 [expr {$core_y0 + 42.0}]] [list [expr {$core_y1 - 42.0}] $core_y1]]
stripe_runs M8 $core_y0 $core_y1 [expr {$sensor_y - $pitch / 4}] $bank_rows
stripe_runs M9 $core_x0 $core_x1 $sensor_x [list [list $staging_x0 $staging_x1]]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack from M5 to M8 leaves a pad on M6 as tall as the M8 strap
# unless its rows are limited, and horizontal M6 may be at most 640 nm wide
# and no even multiple of 32 nm. Eight rows of cuts give a 578 nm pad. Four
# rows (run r08, 266 nm) left the staging columns 1.1% more drop on VDD
# than full stacks.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins on M4, strapped up through M5. A staging macro draws
# 6.7 mW on 8.4 x 28 um at sign-off (the specification's 1.2 mW and its
# Liberty power), more than a bank on a seventh of the area, so its straps
# stand twice as dense; wider straps give their M4 vias widths that the
# kit's deck forbids (M4.W.3, V4.W.1).
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
define_pdn_grid -name staging -macro -cells fakeregfile_64x64 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid staging -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid staging -layers {M4 M5}
add_pdn_connect -grid staging -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

# sensor ground pins on M7 meet the VSS straps of M8
define_pdn_grid -name sensor -macro -cells thermal_droop_sensor -halo {4 4 4 4} -voltage_domains CORE
add_pdn_connect -grid sensor -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

# Sensor supply.  The two VDD sites beside the sensor go to VDD_SENSOR,
# which runs on M9 under them and on M8 along the sensor's centre line.
# VDD is cut back from those straps and from the keep-out, and a VDD ring
# on M9 joins the cut ends either side of the keep-out.  VSS is left whole.
set pad_half 8.0
set sites_apart 25.0
set clearance 1.0
set sensor_strap 1.2
set keepout_half [expr {7.0 + 4.0}]
set ring_inner [expr {$keepout_half + 0.4}]
set ring_outer [expr {$ring_inner + $strap_width}]
set sensor_pads [list [expr {$sensor_x - $sites_apart}] [expr {$sensor_x + $sites_apart}]]
set pad_straps [list [expr {-$pitch / 2}] [expr {$pitch / 2}]]
set reach [expr {$sites_apart + $pitch / 2 + $strap_width / 2}]

set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set holes {}
foreach layer [list $m8 $m9] {
  lappend holes [list $layer [expr {$sensor_x - $ring_inner}] [expr {$sensor_y - $ring_inner}] \
                             [expr {$sensor_x + $ring_inner}] [expr {$sensor_y + $ring_inner}]]
}
foreach pad_x $sensor_pads {
  set straps_half [expr {$pitch / 2 + $strap_width / 2 + $clearance}]
  foreach layer [list $m8 $m9] {
    lappend holes [list $layer [expr {$pad_x - $straps_half}] [expr {$sensor_y - $pad_half - $clearance}] \
                               [expr {$pad_x + $straps_half}] [expr {$sensor_y + $pad_half + $clearance}]]
  }
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

foreach hole $holes {
  lassign $hole layer x0 y0 x1 y1
  lassign [list [um $x0] [um $y0] [um $x1] [um $y1]] x0 y0 x1 y1
  foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
      if {![overlaps $sbox $x0 $y0 $x1 $y1]} {
        continue
      }
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        if {[$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer} {
          odb::dbSBox_destroy $sbox
        }
        continue
      }
      if {[$sbox getTechLayer] ne $layer} {
        continue
      }
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] bx0 by0 bx1 by1
      set type [$sbox getWireShapeType]
      set pieces {}
      if {$bx0 < $x0} { lappend pieces [list $bx0 $by0 $x0 $by1] }
      if {$bx1 > $x1} { lappend pieces [list $x1 $by0 $bx1 $by1] }
      if {$by0 < $y0} { lappend pieces [list [expr {max($bx0, $x0)}] $by0 [expr {min($bx1, $x1)}] $y0] }
      if {$by1 > $y1} { lappend pieces [list [expr {max($bx0, $x0)}] $y1 [expr {min($bx1, $x1)}] $by1] }
      odb::dbSBox_destroy $sbox
      foreach piece $pieces {
        odb::dbSBox_create $swire $layer {*}$piece $type
      }
    }
  }
}

# Via arrays for the new crossings, copied from a via of the mesh with the
# cut count fitted to the crossing.
proc mesh_via {net bottom} {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [[[$sbox getBlockVia] getBottomLayer] getName] eq $bottom} {
        return [$sbox getBlockVia]
      }
    }
  }
  error "no $bottom via on [$net getName] to copy"
}
proc fitted_via {template width height} {
  set block [ord::get_db_block]
  set name "[$template getName]_[um $width]x[um $height]"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [$template getViaParams]
  foreach {axis size} [list X [um $width] Y [um $height]] {
    set cut [$params get${axis}CutSize]
    set space [$params get${axis}CutSpacing]
    set enclosure [expr {max([$params get${axis}BottomEnclosure], [$params get${axis}TopEnclosure])}]
    set count($axis) [expr {max(1, ($size - 2 * $enclosure + $space) / ($cut + $space))}]
    $params set${axis}BottomEnclosure [expr {($size - $count($axis) * ($cut + $space) + $space) / 2}]
    $params set${axis}TopEnclosure [expr {($size - $count($axis) * ($cut + $space) + $space) / 2}]
  }
  $params setNumCutCols $count(X)
  $params setNumCutRows $count(Y)
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$template getViaGenerateRule]
  $via setViaParams $params
  return $via
}
set vss [$block findNet VSS]
set mesh_m8_via [mesh_via $vss M8]
set mesh_m7_via [mesh_via $vss M7]

proc add_box {swire layer x0 y0 x1 y1} {
  odb::dbSBox_create $swire $layer [um $x0] [um $y0] [um $x1] [um $y1] STRIPE
}
proc add_via {swire via x y} {
  odb::dbSBox_create $swire $via [um $x] [um $y] STRIPE
}

# VDD ring on M9 beside the keep-out, open where the sensor strap passes,
# reaching the VDD straps of M8 below and above it
set vdd [$block findNet VDD]
set vdd_ring [odb::dbSWire_create $vdd ROUTED]
set ring_mid [expr {($ring_inner + $ring_outer) / 2}]
set vdd_lines {}
for {set k -1} {$k <= 2} {incr k} {
  lappend vdd_lines [expr {$sensor_y - $pitch / 4 + $k * $pitch}]
}
set ring_low [expr {[lindex $vdd_lines 0] - $strap_width / 2}]
set ring_high [expr {[lindex $vdd_lines end] + $strap_width / 2}]
set opening [expr {$sensor_strap / 2 + $clearance}]
set ring_via [fitted_via $mesh_m8_via $strap_width $strap_width]
foreach side {-1 1} {
  set x [expr {$sensor_x + $side * $ring_mid}]
  add_box $vdd_ring $m9 [expr {$x - $strap_width / 2}] $ring_low [expr {$x + $strap_width / 2}] [expr {$sensor_y - $opening}]
  add_box $vdd_ring $m9 [expr {$x - $strap_width / 2}] [expr {$sensor_y + $opening}] [expr {$x + $strap_width / 2}] $ring_high
  foreach y $vdd_lines {
    add_via $vdd_ring $ring_via $x $y
  }
}

# VDD_SENSOR straps and their vias
set sensor_net [$block findNet VDD_SENSOR]
set sensor_wire [odb::dbSWire_create $sensor_net ROUTED]
add_box $sensor_wire $m8 [expr {$sensor_x - $reach}] [expr {$sensor_y - $sensor_strap / 2}] \
                         [expr {$sensor_x + $reach}] [expr {$sensor_y + $sensor_strap / 2}]
set pad_via [fitted_via $mesh_m8_via $strap_width $sensor_strap]
foreach pad_x $sensor_pads {
  foreach offset $pad_straps {
    set x [expr {$pad_x + $offset}]
    add_box $sensor_wire $m9 [expr {$x - $strap_width / 2}] [expr {$sensor_y - $pad_half}] \
                             [expr {$x + $strap_width / 2}] [expr {$sensor_y + $pad_half}]
    add_via $sensor_wire $pad_via $x $sensor_y
  }
}
set pin_via [fitted_via $mesh_m7_via 0.544 $sensor_strap]
foreach mpin [[[$sensor getMaster] findMTerm VDD_SENSOR] getMPins] {
  foreach geometry [$mpin getGeometry] {
    set x [expr {([$sensor_box xMin] + ([$geometry xMin] + [$geometry xMax]) / 2.0) / $dbu}]
    add_via $sensor_wire $pin_via $x $sensor_y
  }
}

# Bump sites: 16 um pads on a 50 um lattice for each net, VSS 25 um north
# of VDD and half the M9 pitch (5 um) east of it. With VSS offset 25 um
# east as well (run r06), its east-most column stood 55 um from the staging
# columns and dropped 6.5%. In VDD's columns (run r08) a VSS pad covered
# one VSS strap only, and VSS dropped 4.6% there. Each pad becomes a block
# pin made of the M9 strap pieces of its net under its footprint: two
# straps under every pad.
set lattice 50.0
set die [$block getDieArea]
proc sites {center low high} {
  upvar lattice lattice pad_half pad_half
  set first [expr {int(ceil(($low + $pad_half - $center) / $lattice))}]
  set found {}
  for {set k $first} {$center + $k * $lattice + $pad_half <= $high} {incr k} {
    lappend found [expr {$center + $k * $lattice}]
  }
  return $found
}
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
foreach {name x_center y_center use} [list \
    VDD [expr {$sensor_x - $sites_apart}] $sensor_y POWER \
    VSS [expr {$sensor_x - $sites_apart + $pitch / 2}] [expr {$sensor_y + $sites_apart}] GROUND] {
  foreach x [sites $x_center 0 $die_x1] {
    foreach y [sites $y_center 0 $die_y1] {
      set net_name $name
      if {$name eq "VDD" && abs($y - $sensor_y) < 0.001 && abs(abs($x - $sensor_x) - $sites_apart) < 0.001} {
        set net_name VDD_SENSOR
      }
      set net [$block findNet $net_name]
      set bterm [$block findBTerm $net_name]
      if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType $use
        $bterm setIoType INOUT
      }
      set fx0 [um [expr {$x - $pad_half}]]
      set fy0 [um [expr {$y - $pad_half}]]
      set fx1 [um [expr {$x + $pad_half}]]
      set fy1 [um [expr {$y + $pad_half}]]
      set bpin ""
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] || [$sbox getTechLayer] ne $m9 || ![overlaps $sbox $fx0 $fy0 $fx1 $fy1]} {
            continue
          }
          if {$bpin eq ""} {
            set bpin [odb::dbBPin_create $bterm]
            $bpin setPlacementStatus FIRM
          }
          odb::dbBox_create $bpin $m9 [expr {max([$sbox xMin], $fx0)}] [expr {max([$sbox yMin], $fy0)}] \
                                      [expr {min([$sbox xMax], $fx1)}] [expr {min([$sbox yMax], $fy1)}]
        }
      }
      if {$bpin eq ""} {
        puts [format "bump site %s at (%.1f, %.1f) has no M9 strap under it" $net_name $x $y]
      }
    }
  }
}

foreach name {VDD VSS VDD_SENSOR} {
  check_power_grid -net $name -floorplanning
}

write_db $::env(OUT_ODB)
