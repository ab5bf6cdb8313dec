# Reads back the abstract, the timing models of every corner and the
# sensor's views, and holds them to one another.
# usage: VIEWS_DIR=... TECH_LEF=... CORNERS="SS TT FF" openroad -exit -no_init scripts/check_abstract.tcl
set views $::env(VIEWS_DIR)
set failures 0

proc report {passed name text} {
  puts [format "%s  %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr ::failures
  }
}

read_lef $::env(TECH_LEF)
read_lef $views/txb.lef
read_lef $views/sensor/thermal_droop_sensor.lef

set db [ord::get_db]
set master [$db findMaster txb]
if {$master eq "NULL"} {
  error "$views/txb.lef holds no macro txb"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
report [expr {[$master getType] eq "BLOCK" && $width > 0 && $height > 0}] lef-macro \
  [format "txb, class %s, %.3f x %.3f um" [$master getType] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

# pins: signals on the outline on M4 to M7, supplies on M9
set signals {}
set supplies {}
set boxes {}
set astray {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
  if {$supply} {
    dict set supplies $name [$mterm getSigType]
  } else {
    dict set signals $name [string tolower [$mterm getIoType]]
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict lappend boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$supply} {
        set placed [expr {$layer eq "M9"}]
      } else {
        set edge [expr {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == $width || [$box yMax] == $height}]
        set placed [expr {$edge && $layer in {M4 M5 M6 M7}}]
      }
      if {!$placed} {
        lappend astray "$name on $layer"
      }
    }
  }
}
report [expr {[dict size $signals] > 0 && ![llength $astray]}] lef-pins \
  "[dict size $signals] signal pins on the outline on M4 to M7, supplies on M9[expr {[llength $astray] ? ", but [lrange $astray 0 4]" : ""}]"
set supplies [lsort -stride 2 -index 0 $supplies]
report [expr {$supplies eq {VDD POWER VDD_SENSOR POWER VSS GROUND}}] lef-supplies "supply pins: $supplies"

# Obstructions: on each layer, obstructions and pins tile the outline
# exactly, so nothing routes through the block and every pin stays open.
set obstructions {}
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer ne "NULL"} {
    dict lappend obstructions [$layer getName] \
      [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set covers [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set pins [expr {[dict exists $boxes $layer] ? [dict get $boxes $layer] : {}}]
  set shapes [lsort -integer -index 0 [concat $covers $pins]]
  set area 0
  set overlaps 0
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    lassign [lindex $shapes $i] x0 y0 x1 y1
    set area [expr {$area + wide($x1 - $x0) * ($y1 - $y0)}]
    for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
      lassign [lindex $shapes $j] u0 v0 u1 v1
      if {$u0 >= $x1} {
        break
      }
      if {$v0 < $y1 && $v1 > $y0} {
        incr overlaps
      }
    }
  }
  report [expr {[llength $covers] > 0 && $overlaps == 0 && $area == wide($width) * $height}] obs-$layer \
    "[llength $covers] obstructions and [llength $pins] pin shapes, $overlaps overlaps,\
     [format %.3f [expr {100.0 * $area / (wide($width) * $height)}]]% of the outline"
}

# timing models: the abstract's pins and directions, supplies as pg pins,
# a clock arc to every output and a setup check on every input but the
# clock and scan_en, which the func SDC holds at 0
foreach corner $::env(CORNERS) {
  read_liberty $views/txb_$corner.lib
  set library [sta::find_liberty txb_$corner]
  set cell [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell txb]}]
  if {$cell eq "NULL"} {
    error "$views/txb_$corner.lib holds no cell txb in a library txb_$corner"
  }
  set ports {}
  set pg {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      dict set pg [$port bus_name] [string toupper [sta::liberty_port_direction $port]]
    }
  }
  $iterator finish
  foreach port [get_lib_pins txb_$corner/txb/*] {
    if {![$port is_bus] && ![$port is_pwr_gnd]} {
      dict set ports [$port bus_name] [sta::liberty_port_direction $port]
    }
  }
  set mismatched {}
  foreach name [lsort -unique [concat [dict keys $ports] [dict keys $signals]]] {
    if {![dict exists $ports $name] || ![dict exists $signals $name] || [dict get $ports $name] ne [dict get $signals $name]} {
      lappend mismatched $name
    }
  }
  report [expr {[dict size $ports] > 0 && ![llength $mismatched]}] lib-pins-$corner \
    "[dict size $ports] signal pins as in the abstract[expr {[llength $mismatched] ? ", but not [lrange $mismatched 0 4]" : ""}]"
  set pg [lsort -stride 2 -index 0 $pg]
  report [expr {$pg eq {VDD POWER VDD_SENSOR POWER VSS GROUND}}] lib-supplies-$corner "pg pins: $pg"

  set clocked {}
  set checked {}
  set tree {}
  foreach arcs [$cell timing_arc_sets] {
    set from [expr {[$arcs from] eq "NULL" ? "" : [[$arcs from] bus_name]}]
    set to [[$arcs to] bus_name]
    switch [$arcs role] {
      "Reg Clk to Q" { if {$from eq "clk"} { dict set clocked $to 1 } }
      setup { if {$from eq "clk"} { dict set checked $to 1 } }
      "min clock tree path" - "max clock tree path" { dict set tree [$arcs role] 1 }
    }
  }
  set missing {}
  dict for {name direction} $ports {
    if {$direction eq "output" && ![dict exists $clocked $name]} {
      lappend missing $name
    } elseif {$direction eq "input" && $name ni {clk scan_en} && ![dict exists $checked $name]} {
      lappend missing $name
    }
  }
  report [expr {![llength $missing] && [dict size $tree] == 2}] lib-arcs-$corner \
    "[dict size $clocked] outputs clocked, [dict size $checked] inputs checked, insertion delay on clk[expr {[llength $missing] ? ", but no arc on [lrange $missing 0 4]" : ""}]"
}

# the sensor's copies
set sensor [$db findMaster thermal_droop_sensor]
report [expr {$sensor ne "NULL"}] sensor-lef "thermal_droop_sensor.lef"
foreach corner $::env(CORNERS) {
  set file $views/sensor/thermal_droop_sensor_[string tolower $corner].lib
  read_liberty $file
  report [expr {[get_lib_cells -quiet thermal_droop_sensor_[string tolower $corner]/thermal_droop_sensor] ne ""}] \
    sensor-lib-$corner [file tail $file]
}

# the sensor's stub, linked on its own, against its LEF
read_verilog $views/sensor/thermal_droop_sensor.v
link_design thermal_droop_sensor
set stub {}
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set stub [$bterm getName] [$bterm getIoType]
}
set drawn {}
if {$sensor ne "NULL"} {
  foreach mterm [$sensor getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set drawn [$mterm getName] [$mterm getIoType]
    }
  }
}
report [expr {[dict size $stub] > 0 && [lsort -stride 2 -index 0 $stub] eq [lsort -stride 2 -index 0 $drawn]}] sensor-stub \
  "thermal_droop_sensor.v: [dict size $stub] ports, as the LEF's signal pins"

if {$failures} {
  error "$failures view checks failed"
}
