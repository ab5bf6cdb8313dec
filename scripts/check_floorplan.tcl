# usage: openroad -no_init -exit -db build/txb/4_place.odb scripts/check_floorplan.tcl
# run from the project root, where the flow settings are read from the Makefile and flow/scripts

set block [ord::get_db_block]
if {$block == "NULL"} {
  puts "FAIL  database: none loaded, give it with -db"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {passed name text} {
  if {$passed} {
    puts [format "PASS  %-16s %s" $name $text]
  } else {
    puts [format "FAIL  %-16s %s" $name $text]
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_storage {master} {
  return [expr {![$master isBlock] && ([regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
                || ([$master isSequential] && ![string match ICG* [$master getName]]))}]
}

proc is_synchronizer {inst} {
  return [regexp {(^|[./])u_reset_sync(_[0-9]+)?[./]} [plain_name $inst]]
}

proc all_in {items allowed} {
  foreach item $items {
    if {$item ni $allowed} {
      return 0
    }
  }
  return 1
}

# true if the rectangles leave no part of the area uncovered
proc covered {rects area} {
  lassign $area ax0 ay0 ax1 ay1
  set xs [list $ax0 $ax1]
  set ys [list $ay0 $ay1]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    foreach x [list $x0 $x1] { if {$x > $ax0 && $x < $ax1} { lappend xs $x } }
    foreach y [list $y0 $y1] { if {$y > $ay0 && $y < $ay1} { lappend ys $y } }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      set hit 0
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        return 0
      }
    }
  }
  return 1
}

set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
# The start is 48% of cells and macros over the core. Scan cells, taps and port
# buffers add area by placement, so 44% to 52% is accepted.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report [expr {abs($utilization - 48.0) <= 4.0}] utilization [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2; 48 +/- 4)" \
  $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
report [expr {abs($aspect - 1.5) <= 0.002}] outline [format "die %.2f x %.2f um, aspect %.4f (core %.3f; 1.5 +/- 0.002)" \
  [um [$die dx]] [um [$die dy]] $aspect $core_aspect]

# legalized or global placement
set row_ys [dict create]
foreach row [$block getRows] {
  dict set row_ys [lindex [$row getOrigin] 1] 1
}
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set site_x [lindex [$first_row getOrigin] 0]
set legalized 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] != "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $row_ys $y] || ($x - $site_x) % $site_width != 0} {
    set legalized 0
    break
  }
}

# sensor keep-out
set sensor [$block findInst u_sensor]
if {$sensor == "NULL" || [$sensor getPlacementStatus] == "NONE"} {
  report 0 keep-out "u_sensor missing or not placed"
  report 0 sensor-centroid "u_sensor missing or not placed"
} else {
  set halo [expr {round(4.0 * $dbu)}]
  set box [$sensor getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lassign $keepout kx0 ky0 kx1 ky1
  set problems {}

  # routing blocked on M1 to M5
  foreach layer_name {M1 M2 M3 M4 M5} {
    set rects {}
    foreach obstruction [$block getObstructions] {
      set obs_box [$obstruction getBBox]
      if {[$obs_box getTechLayer] != "NULL" && [[$obs_box getTechLayer] getName] == $layer_name} {
        lappend rects [list [$obs_box xMin] [$obs_box yMin] [$obs_box xMax] [$obs_box yMax]]
      }
    }
    if {![covered $rects $keepout]} {
      lappend problems "$layer_name open"
    }
  }

  # placement blocked, and empty
  set rects {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set blockage_box [$blockage getBBox]
      lappend rects [list [$blockage_box xMin] [$blockage_box yMin] [$blockage_box xMax] [$blockage_box yMax]]
    }
  }
  set sensor_halo [$sensor getHalo]
  if {$sensor_halo != "NULL"} {
    lappend rects [list [expr {[$box xMin] - [$sensor_halo xMin]}] [expr {[$box yMin] - [$sensor_halo yMin]}] \
                        [expr {[$box xMax] + [$sensor_halo xMax]}] [expr {[$box yMax] + [$sensor_halo yMax]}]]
  }
  if {![covered $rects $keepout]} {
    lappend problems "no placement blockage or halo over all of it"
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] == "NONE"} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box xMin] < $kx1 && [$inst_box xMax] > $kx0 && [$inst_box yMin] < $ky1 && [$inst_box yMax] > $ky0} {
      lappend intruders [plain_name $inst]
    }
  }
  # Global placement does not honour the blockage, the legalizer does, so cells
  # inside are judged only once every cell sits on a row.
  set inside "no cells inside"
  if {[llength $intruders] > 0 && $legalized} {
    lappend problems "[llength $intruders] cells inside ([lindex $intruders 0] ...)"
  } elseif {[llength $intruders] > 0} {
    set inside "[llength $intruders] cells over it before legalization, not judged"
  }
  report [expr {[llength $problems] == 0}] keep-out [format "4 um halo around u_sensor at (%.2f, %.2f)%s" \
    [um [$box xMin]] [um [$box yMin]] [expr {[llength $problems] ? ": [join $problems {, }]" : ", M1 to M5 blocked, $inside"}]]

  # sensor against the crossbar's centroid
  # Synthesis names only the crossbar's registers after the module, so its cells
  # are found through the netlist as the floorplan finds them.
  source flow/scripts/crossbar.tcl
  set crossbar [crossbar_cells]
  set registers [llength [lsearch -all -regexp [lmap inst $crossbar {$inst getName}] {^u_texel_crossbar[./]}]]
  if {$registers == 0} {
    report 0 sensor-centroid "no cell under u_texel_crossbar"
  } else {
    lassign [centroid $crossbar] centroid_x centroid_y
    set distance [um [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $centroid_x, ([$box yMin] + [$box yMax]) / 2.0 - $centroid_y)}]]
    report [expr {$distance <= 20.0}] sensor-centroid [format "%.1f um from the centroid (%.1f, %.1f) of %d crossbar cells, %d of them registers (at most 20)" \
      $distance [um $centroid_x] [um $centroid_y] [llength $crossbar] $registers]
  }
}

# pins by edge and layer
set west_east {M4 M6}
set north_south {M5 M7}
set rules [list \
  {^req_} west $west_east \
  {^fill_} north $north_south \
  {^tex_} east $west_east \
  {^(reg_|alarm$|scan_|rst_n$)} south $north_south]
set corner_reach [expr {round(10.0 * $dbu)}]
set pin_count 0
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [$bterm getFirstPinPlacementStatus] == "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set edges {}
  set layers {}
  foreach bpin $bpins {
    foreach pin_box [$bpin getBoxes] {
      lappend layers [[$pin_box getTechLayer] getName]
      if {[$pin_box xMin] <= [$die xMin]} { lappend edges west }
      if {[$pin_box xMax] >= [$die xMax]} { lappend edges east }
      if {[$pin_box yMin] <= [$die yMin]} { lappend edges south }
      if {[$pin_box yMax] >= [$die yMax]} { lappend edges north }
    }
  }
  set edges [lsort -unique $edges]
  set layers [lsort -unique $layers]
  if {$name == "clk"} {
    set pin_box [[lindex $bpins 0] getBBox]
    set ok [expr {($edges == "south" && [$pin_box xMax] - [$die xMin] <= $corner_reach && [all_in $layers $north_south])
               || ($edges == "west" && [$pin_box yMax] - [$die yMin] <= $corner_reach && [all_in $layers $west_east])}]
    if {!$ok} {
      lappend misplaced "clk on $edges/$layers, not within 10 um of the south-west corner"
    }
    continue
  }
  set expected ""
  foreach {pattern edge allowed} $rules {
    if {[regexp $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$expected == ""} {
    lappend misplaced "$name has no planned edge"
  } elseif {$edges != $expected || ![all_in $layers $allowed]} {
    lappend misplaced "$name on [join $edges /] [join $layers /], planned $expected [join $allowed /]"
  }
}
report [expr {[llength $misplaced] == 0}] pins [expr {[llength $misplaced] == 0 ?
  "$pin_count signal pins on their edges and layers, clk within 10 um of the south-west corner" :
  "[llength $misplaced] of $pin_count misplaced: [join [lrange $misplaced 0 4] {; }][expr {[llength $misplaced] > 5 ? { ...} : {}}]"}]

# macro rows and orientations
# Pins of a bank or staging macro sit on its west edge in R0 and MX, and on its east edge in MY and R180.
proc pins_east {inst} {
  return [expr {[$inst getOrient] in {MY R180}}]
}
set banks [dict create]
set staging {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name == "fakeram_256x64" && [regexp {\[(\d+)\]} [plain_name $inst] -> index]} {
    dict set banks $index $inst
  } elseif {[string match fakeregfile_* $master_name]} {
    lappend staging $inst
  }
}
set edge_reach [expr {round(2.0 * $dbu)}]
set problems {}
if {[dict size $banks] != 16} {
  lappend problems "[dict size $banks] banks found"
}
foreach {row first orients} {north 0 {R0 MY} south 8 {MX R180}} {
  set members {}
  for {set index $first} {$index < $first + 8} {incr index} {
    if {![dict exists $banks $index]} {
      continue
    }
    set inst [dict get $banks $index]
    set inst_box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "bank $index not fixed"
    }
    if {[$inst getOrient] ni $orients} {
      lappend problems "bank $index [$inst getOrient] in the $row row"
    }
    if {($row == "north" && [$core yMax] - [$inst_box yMax] > $edge_reach) || ($row == "south" && [$inst_box yMin] - [$core yMin] > $edge_reach)} {
      lappend problems "bank $index not on the $row edge"
    }
    lappend members [list [$inst_box xMin] $index $inst]
  }
  set members [lsort -integer -index 0 $members]
  foreach {left right} $members {
    if {$right == "" || ![pins_east [lindex $left 2]] || [pins_east [lindex $right 2]]} {
      lappend problems "banks [lindex $left 1] and [lindex $right 1] do not face each other"
    }
  }
}
report [expr {[llength $problems] == 0}] bank-rows [expr {[llength $problems] == 0 ?
  "banks 0 to 7 on the north edge in R0/MY, 8 to 15 on the south edge in MX/R180, in facing pairs" : [join $problems {; }]}]

set problems {}
if {[llength $staging] != 8} {
  lappend problems "[llength $staging] staging macros found"
} else {
  set columns [lsort -integer -index 0 [lmap inst $staging {list [[$inst getBBox] xMin] $inst}]]
  set west_column [lrange $columns 0 3]
  set east_column [lrange $columns 4 7]
  if {[lindex $west_column end 0] == [lindex $east_column 0 0] || [lindex $west_column 0 0] != [lindex $west_column end 0]
      || [lindex $east_column 0 0] != [lindex $east_column end 0]} {
    lappend problems "not in two columns of four"
  }
  foreach entry $west_column {
    if {![pins_east [lindex $entry 1]]} { lappend problems "[plain_name [lindex $entry 1]] faces west" }
  }
  foreach entry $east_column {
    if {[pins_east [lindex $entry 1]]} { lappend problems "[plain_name [lindex $entry 1]] faces east" }
  }
}
report [expr {[llength $problems] == 0}] staging [expr {[llength $problems] == 0 ?
  "two columns of four with their pins facing the channel between them" : [join $problems {; }]}]

# routing layers in the flow settings
set settings {}
foreach file [concat [glob -nocomplain Makefile flow/*.mk] [glob -nocomplain flow/scripts/*.tcl]] {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    set layers [regexp -all -inline {MAX_ROUTING_LAYER\s*[:?]?=\s*(M\d+)} $line]
    if {[regexp {^\s*set_routing_layers\s} $line]} {
      lappend layers {*}[regexp -all -inline -- {-(?:signal|clock)\s+M\d+-(M\d+)} $line]
    }
    lappend layers {*}[regexp -all -inline -- {-(?:top_routing_layer|max_routing_layer|max_layer)\s+(M\d+)} $line]
    foreach {match layer} $layers {
      lappend settings [list $file $layer]
    }
  }
}
set high [lmap entry $settings {expr {[string range [lindex $entry 1] 1 end] > 7 ? "[lindex $entry 0]: [lindex $entry 1]" : [continue]}}]
if {[llength $settings] == 0} {
  report 0 routing-layers "no top routing layer found in the Makefile or flow/scripts"
} else {
  report [expr {[llength $high] == 0}] routing-layers [expr {[llength $high] == 0 ?
    "top routing layer [lsort -unique [lmap entry $settings {lindex $entry 1}]] in [llength $settings] settings, none above M7" : [join $high {; }]}]
}

# scan cells
set scan_cells {}
set synchronizers {}
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_storage $master]} {
    continue
  }
  if {[is_synchronizer $inst]} {
    lappend synchronizers $inst
    if {[regexp {^SDF} [$master getName]]} {
      lappend plain "[plain_name $inst] is a scan cell"
    }
  } elseif {[regexp {^SDFH} [$master getName]]} {
    lappend scan_cells $inst
  } else {
    lappend plain "[plain_name $inst] ([$master getName])"
  }
}
if {[llength $synchronizers] == 0} {
  lappend plain "no u_reset_sync flip-flop"
}
report [expr {[llength $plain] == 0}] scan-cells [expr {[llength $plain] == 0 ?
  "[llength $scan_cells] scan cells, [llength $synchronizers] synchronizer flip-flops kept plain" :
  "[llength $plain] wrong: [join [lrange $plain 0 4] {; }]"}]

# scan chains, traced through buffers and inverters
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc next_stops {net inverted depth} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend stops [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "SI"} {
      lappend stops [list cell $inst $inverted]
    } elseif {[is_repeater $inst] && $depth < 16} {
      set output [[$inst getFirstOutput] getNet]
      if {$output != "NULL"} {
        set flip [regexp {^INV} [[$inst getMaster] getName]]
        lappend stops {*}[next_stops $output [expr {$inverted ^ $flip}] [expr {$depth + 1}]]
      }
    }
  }
  return $stops
}

set scan_enable_nets [dict create]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port != "NULL" && [$scan_enable_port getNet] != "NULL"} {
  set pending [list [$scan_enable_port getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set scan_enable_nets $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output != "NULL" && ![dict exists $scan_enable_nets $output]} {
          lappend pending $output
        }
      }
    }
  }
}

set problems {}
set lengths {}
set visited [dict create]
set stitched 0
foreach inst $scan_cells {
  if {[[$inst findITerm SI] getNet] != "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  lappend problems "no SI connected, the database is not stitched"
}
for {set k 0} {$k < 16} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    lappend problems "scan_in\[$k\] unconnected"
    continue
  }
  set net [$port getNet]
  set inverted 0
  set length 0
  while {1} {
    set stops [next_stops $net $inverted 0]
    if {[llength $stops] != 1} {
      lappend problems "chain $k branches or stops after $length cells ([llength $stops] next stops)"
      break
    }
    lassign [lindex $stops 0] kind target inverted
    if {$kind == "port"} {
      if {$target != "scan_out\[$k\]"} {
        lappend problems "chain $k ends on $target"
      }
      break
    }
    if {[dict exists $visited $target]} {
      lappend problems "chain $k meets [plain_name $target] again"
      break
    }
    dict set visited $target $k
    incr length
    set inverted [expr {!$inverted}]
    set net [[$target findITerm QN] getNet]
    if {$net == "NULL"} {
      lappend problems "chain $k stops at [plain_name $target]"
      break
    }
  }
  lappend lengths $length
}
set missed [llength [lmap inst $scan_cells {expr {[dict exists $visited $inst] ? [continue] : $inst}}]]
if {$missed > 0} {
  lappend problems "$missed scan cells on no chain"
}
set off_enable [llength [lmap inst $scan_cells {
  set net [[$inst findITerm SE] getNet]
  expr {$net != "NULL" && [dict exists $scan_enable_nets $net] ? [continue] : $inst}}]]
if {$off_enable > 0} {
  lappend problems "$off_enable scan cells with SE not on scan_en"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "lengths differ by more than one"
}
report [expr {[llength $problems] == 0}] scan-chains [expr {[llength $problems] == 0 ?
  "16 chains of [lsort -integer -unique $lengths] cells, every scan cell on one, SE on scan_en" :
  "[join [lrange $problems 0 4] {; }] (lengths $lengths)"}]

puts [format "check_floorplan: %s" [expr {$failures == 0 ? "all checks passed" : "$failures checks failed"}]]
exit [expr {$failures > 0}]
