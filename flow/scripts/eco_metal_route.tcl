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
        } else {
          odb::dbSBox_create $swire [$s getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$s getTechLayer] [$s xMin] [$s yMin] [$s xMax] [$s yMax] NONE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "nets held as special wiring: $held, shapes: $boxes"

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
