# Routes the nets that a metal-only patch touched, with every other wire
# held where it is (implementation plan, section Metal-only ECO). The
# detailed router rips up and moves neighbouring wires, the clock's
# included, whatever their wire type; it leaves special wiring alone. So
# this scratch session reads the patched DEF, turns every routed signal and
# clock net other than the touched ones into a special net whose shapes are
# its wire's segments and vias, routes the touched nets globally and in
# detail around them, and writes the touched nets' new wires, by layer,
# point, via and rule name, for the ECO stage (eco_metal.tcl) to encode into
# its database. Nothing of this session's database is kept.
#
# LEF_FILES (space-separated), DEF, TOUCHED (a file of net names, one a
# line), WIRES (output), DRT_THREADS, optional DRT_END_ITER

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set threads [expr {[info exists ::env(DRT_THREADS)] ? $::env(DRT_THREADS) : 8}]
set_thread_count $threads

proc fail {message} {
  puts "eco_metal_route: $message"
  exit 1
}

set touched [dict create]
set f [open $::env(TOUCHED)]
while {[gets $f name] >= 0} {
  if {$name ne ""} {
    dict set touched $name 1
  }
}
close $f

# The router keeps its spacing to special wiring but does not check the
# corner-to-corner spacing of M2 and M3 (LEF58_CORNERSPACING, 20 nm) against
# it: the trial on release 1.2 (run r13t) passed here and failed sign-off on
# four such corners. So the held M2 and M3 shapes near the touched nets are
# kept, and the new wires are checked against them below; the session fails
# on a conflict.
set corner_layers {M2 M3}
set corner_spacing [expr {round(0.020 * [$block getDbUnitsPerMicron])}]
set window_margin [expr {10 * [$block getDbUnitsPerMicron]}]
set windows {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set bbox [[$iterm getInst] getBBox]
    lappend xs [$bbox xMin] [$bbox xMax]
    lappend ys [$bbox yMin] [$bbox yMax]
  }
  foreach bterm [$net getBTerms] {
    set bbox [$bterm getBBox]
    lappend xs [$bbox xMin] [$bbox xMax]
    lappend ys [$bbox yMin] [$bbox yMax]
  }
  if {[llength $xs]} {
    lappend windows [list [expr {[tcl::mathfunc::min {*}$xs] - $window_margin}] [expr {[tcl::mathfunc::min {*}$ys] - $window_margin}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $window_margin}] [expr {[tcl::mathfunc::max {*}$ys] + $window_margin}]]
  }
}
proc in_windows {x1 y1 x2 y2} {
  foreach w $::windows {
    lassign $w wx1 wy1 wx2 wy2
    if {$x2 >= $wx1 && $x1 <= $wx2 && $y2 >= $wy1 && $y1 <= $wy2} {
      return 1
    }
  }
  return 0
}
# held M2 and M3 rectangles near the touched nets: layer, box, net
set near_held {}

# every other routed net becomes special wiring of the same shapes
set held 0
set boxes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set s [$pshape cget -shape]
      if {[$s isVia]} {
        lassign [$s getViaXY] x y
        if {[$s getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$s getTechVia] $x $y NONE
          set via_boxes [[$s getTechVia] getBoxes]
        } else {
          odb::dbSBox_create $swire [$s getVia] $x $y NONE
          set via_boxes [[$s getVia] getBoxes]
        }
        if {[in_windows [expr {$x - 200}] [expr {$y - 200}] [expr {$x + 200}] [expr {$y + 200}]]} {
          foreach box $via_boxes {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [lsearch -exact $corner_layers [$layer getName]] >= 0} {
              lappend near_held [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $name]
            }
          }
        }
      } else {
        odb::dbSBox_create $swire [$s getTechLayer] [$s xMin] [$s yMin] [$s xMax] [$s yMax] NONE
        set layer_name [[$s getTechLayer] getName]
        if {[lsearch -exact $corner_layers $layer_name] >= 0 && [in_windows [$s xMin] [$s yMin] [$s xMax] [$s yMax]]} {
          lappend near_held [list $layer_name [$s xMin] [$s yMin] [$s xMax] [$s yMax] $name]
        }
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "nets held as special wiring: $held, shapes: $boxes"
puts "held M2 and M3 shapes near the touched nets: [llength $near_held]"

# the touched nets, and no other, are left to route
set to_route {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {![dict exists $touched [$net getName]]} {
    fail "net [$net getName] has no wire in the release and was not touched"
  }
  lappend to_route [$net getName]
}
puts "nets to route: [llength $to_route]"
if {[llength $to_route] == 0} {
  fail "no net to route"
}

# the flow's layers and global-route adjustments
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3-M5 0.25
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15
# the held wires fill some windows: a touched net may cross one, and the
# detailed router, not the global one, decides whether it fits
global_route -allow_congestion -verbose
set end_iter [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 30}]
detailed_route -droute_end_iter $end_iter -verbose 1
set markers [detailed_route_num_drvs]
puts "router markers: $markers"

# the touched nets' M2 and M3 rectangles: layer, box
proc new_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $rects
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set s [$pshape cget -shape]
      if {[$s isVia]} {
        lassign [$s getViaXY] x y
        set via [expr {[$s getTechVia] ne "NULL" ? [$s getTechVia] : [$s getVia]}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [lsearch -exact $::corner_layers [$layer getName]] >= 0} {
            lappend rects [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[lsearch -exact $::corner_layers [[$s getTechLayer] getName]] >= 0} {
        lappend rects [list [[$s getTechLayer] getName] [$s xMin] [$s yMin] [$s xMax] [$s yMax]]
      }
    }
  }
  return $rects
}

# Corners closer than the rule in both x and y, between a new rectangle and
# a held one that overlap in neither: touched net, layer, held box, and the
# held corner that faces the new rectangle. A rectangle's corner that another
# shape of its net covers is not a real corner, so this may find more than
# the rule does, never less.
# held rectangles by layer and 2 um bin, so that each new rectangle meets
# only its neighbours
proc bin_held {} {
  set ::bins [dict create]
  foreach held $::near_held {
    lassign $held layer x1 y1 x2 y2
    for {set bx [expr {$x1 / 2000}]} {$bx <= $x2 / 2000} {incr bx} {
      for {set by [expr {$y1 / 2000}]} {$by <= $y2 / 2000} {incr by} {
        dict lappend ::bins $layer,$bx,$by $held
      }
    }
  }
}
proc near_rects {layer x1 y1 x2 y2} {
  set found {}
  for {set bx [expr {($x1 - 100) / 2000}]} {$bx <= ($x2 + 100) / 2000} {incr bx} {
    for {set by [expr {($y1 - 100) / 2000}]} {$by <= ($y2 + 100) / 2000} {incr by} {
      if {[dict exists $::bins $layer,$bx,$by]} {
        lappend found {*}[dict get $::bins $layer,$bx,$by]
      }
    }
  }
  return [lsort -unique $found]
}
proc corner_conflicts {nets} {
  bin_held
  set found {}
  foreach name $nets {
    foreach rect [new_rects [[ord::get_db_block] findNet $name]] {
      lassign $rect layer ax1 ay1 ax2 ay2
      foreach held [near_rects $layer $ax1 $ay1 $ax2 $ay2] {
        lassign $held hlayer bx1 by1 bx2 by2 hnet
        if {$hlayer ne $layer} {
          continue
        }
        set dx [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
        set dy [expr {max($by1 - $ay2, $ay1 - $by2)}]
        if {$dx > 0 && $dy > 0 && $dx < $::corner_spacing && $dy < $::corner_spacing} {
          set cx [expr {$bx1 >= $ax2 ? $bx1 : $bx2}]
          set cy [expr {$by1 >= $ay2 ? $by1 : $by2}]
          set sx [expr {$bx1 >= $ax2 ? -1 : 1}]
          set sy [expr {$by1 >= $ay2 ? -1 : 1}]
          lappend found [list $name $layer $hnet $cx $cy $sx $sy]
        }
      }
    }
  }
  return $found
}

# A conflict fails the stage (status 3), with the touched net, the held
# neighbour, the layer and the held corner printed. Mending it would move a
# held wire: in the trial on release 1.2, routing the named neighbours again
# with the touched nets gave conflicts with their own neighbours, the clock's
# among them, and did not settle in three passes.
set conflicts [lsort -unique [corner_conflicts $to_route]]
puts "corner-spacing conflicts with held wires: [llength $conflicts]"
set neighbours [dict create]
foreach c $conflicts {
  lassign $c name layer hnet cx cy sx sy
  puts [format "  %s and held %s on %s at %.3f %.3f um" $name $hnet $layer [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
  dict set neighbours $hnet 1
}
if {[dict size $neighbours]} {
  puts "eco_metal_route: [llength $conflicts] corner-spacing conflicts with [dict size $neighbours] held neighbours"
  exit 3
}

# the new wires, by name: each line holds the net, its wire's number of
# entries (to compare after encoding), its length in database units, and
# its opcodes
set out [open $::env(WIRES) w]
foreach name $to_route {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net $name was not routed"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  # the wire's length, the sum of its segments
  set length 0
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne {}} {
        set length [expr {$length + abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_PATH} {
      set last {}
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend ops [list path [[$decoder getLayer] getName]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lappend ops [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend ops [list point {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend ops [list point {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list techvia [[$decoder getTechVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend ops [list via [[$decoder getVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set at [$decoder getJunctionId]
      lappend ops [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$at + $offset}]}]]
    } else {
      fail "$name: wire opcode $op"
    }
  }
  puts $out [list $name [$wire length] $length $ops]
}
close $out
puts "eco_metal_route: [llength $to_route] nets written to $::env(WIRES), $markers markers"
if {$markers > 0} {
  exit 2
}
