# Metal-only ECO: a patch of connections made and broken on spare cells and
# existing nets, applied to a released final database (implementation plan,
# section Metal-only ECO). Every cell keeps its master, place and
# orientation, filler and taps included; no cell is added or removed. Only
# the nets whose pins change lose their wires and are routed again, in a
# scratch session where every other wire is special wiring that the router
# leaves alone (eco_metal_route.tcl); their new wires are encoded back into
# this database, and no other wire changes. The result is
# extracted with sign-off's rules and written as final.odb, final.def,
# final.v and final.spef into a folder of its own; the GDS is streamed from
# that DEF by the make target.
#
# The patch is a text file, one edit a line, names as the database spells
# them, '#' to the end of a line a comment:
#   net NAME               make a new net
#   disconnect INST PIN    take the pin off its net
#   connect INST PIN NET   put an unconnected pin on a net
# The stage fails on an unknown line, a missing cell, pin or net, a connect
# to a pin already connected, a touched net left with no driver, two drivers
# or no load, a clock net touched, a cell moved or changed, a wire that the
# patch does not touch changed, or any router marker left.
#
# IN_ODB, PATCH, OUT_DIR, SDC, LEF_FILES, DRT_THREADS (optional DRT_END_ITER, and
# DRY_RUN=1 to apply and check the patch without routing or writing)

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
set threads [expr {[info exists ::env(DRT_THREADS)] ? $::env(DRT_THREADS) : 8}]
set_thread_count $threads
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M7
set_routing_layers -signal M2-M7 -clock M6-M7

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set block [ord::get_db_block]

proc fail {message} {
  puts "eco_metal: $message"
  exit 1
}

# every cell's master, place, orientation and status before the patch
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set before [cell_places]
puts "cells read: [dict size $before]"

# the patch
if {![file exists $::env(PATCH)]} {
  fail "no patch $::env(PATCH)"
}
set edits {}
set file [open $::env(PATCH)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  regsub {#.*$} $line {} line
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} {
    continue
  }
  set shape [list [lindex $words 0] [llength $words]]
  if {$shape ni {{net 2} {disconnect 3} {connect 4}}} {
    fail "line $number of the patch is not an edit: $line"
  }
  lappend edits [list $number {*}$words]
}
close $file
if {[llength $edits] == 0} {
  fail "the patch $::env(PATCH) holds no edit"
}

proc find_iterm {number inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    fail "line $number: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "line $number: $inst_name has no pin $pin"
  }
  return $iterm
}

# clock nets may not be touched: the tree stays as released
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}

# dont_touch marks on touched cells and nets are lifted for the edit and
# put back afterwards
set touched_nets [dict create]
set touched_cells [dict create]
proc touch_net {net} {
  if {![dict exists $::touched_nets [$net getName]]} {
    dict set ::touched_nets [$net getName] [list $net [$net isDoNotTouch]]
    $net setDoNotTouch 0
  }
}
proc touch_cell {inst} {
  if {![dict exists $::touched_cells [$inst getName]]} {
    dict set ::touched_cells [$inst getName] [list $inst [$inst isDoNotTouch]]
    $inst setDoNotTouch 0
  }
}

set made 0
set broken 0
set created 0
foreach edit $edits {
  lassign $edit number verb a b c
  switch $verb {
    net {
      if {[$block findNet $a] ne "NULL"} {
        fail "line $number: net $a exists already"
      }
      set net [odb::dbNet_create $block $a]
      dict set touched_nets $a [list $net 0]
      incr created
    }
    disconnect {
      set iterm [find_iterm $number $a $b]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "line $number: $a/$b is not connected"
      }
      if {[dict exists $clock_nets [$net getName]]} {
        fail "line $number: $a/$b is on the clock net [$net getName]"
      }
      touch_net $net
      touch_cell [$iterm getInst]
      $iterm disconnect
      incr broken
    }
    connect {
      set iterm [find_iterm $number $a $b]
      if {[$iterm getNet] ne "NULL"} {
        fail "line $number: $a/$b is on [[$iterm getNet] getName] already; disconnect it first"
      }
      set net [$block findNet $c]
      if {$net eq "NULL"} {
        fail "line $number: no net $c"
      }
      if {[dict exists $clock_nets $c]} {
        fail "line $number: $c is a clock net"
      }
      touch_net $net
      touch_cell [$iterm getInst]
      $iterm connect $net
      incr made
    }
  }
}
puts "patch: $created nets made, $broken connections broken, $made made"

# each touched net: one driver (a cell's output or an input port) and a load,
# or no pin at all; a tie net may lose loads but keeps its driver
foreach {name held} $touched_nets {
  set net [lindex $held 0]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers == 0 && $loads == 0} {
    continue
  }
  if {$drivers != 1 || $loads == 0} {
    fail "net $name has $drivers drivers and $loads loads after the patch"
  }
}

# DRY_RUN=1 stops here, with the patch applied in memory and nothing written
if {[info exists ::env(DRY_RUN)] && $::env(DRY_RUN)} {
  puts "eco_metal: dry run, the patch applies; [dict size $touched_nets] nets and [dict size $touched_cells] cells touched"
  exit 0
}

# the touched nets lose their wires; every other signal and clock wire is
# noted, to show afterwards that none changed
proc wire_shape {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? {} : [list [$wire length] [$wire count]]}
}
set rerouted {}
foreach {name held} $touched_nets {
  set net [lindex $held 0]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend rerouted $name
  }
}
puts "nets to route: [llength $rerouted] $rerouted"
set held [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_nets [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  dict set held [$net getName] [list $net [wire_shape $net]]
}
puts "wires held: [dict size $held]"

# The detailed router moves neighbouring wires, the clock's too, whatever
# their wire type, so the touched nets are routed in a scratch session
# (eco_metal_route.tcl) from the patched DEF, with every other wire made
# special wiring there; their new wires come back by name.
set f [open $out_dir/touched.txt w]
puts $f [join $rerouted "\n"]
close $f
write_def $out_dir/patched.def
set end_iter [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 30}]
set status [catch {
  exec env LEF_FILES=$::env(LEF_FILES) DEF=$out_dir/patched.def TOUCHED=$out_dir/touched.txt \
    WIRES=$out_dir/wires.tcl DRT_THREADS=$threads DRT_END_ITER=$end_iter \
    openroad -exit -no_init -threads $threads flow/scripts/eco_metal_route.tcl > $out_dir/route.log 2>@1
} message]
puts [exec tail -1 $out_dir/route.log]
if {$status} {
  fail "the scratch route failed (see $out_dir/route.log): $message"
}

# the new wires encoded into this database
set tech [[ord::get_db] getTech]
set f [open $out_dir/wires.tcl]
set encoded 0
set length 0
while {[gets $f line] >= 0} {
  lassign $line name entries wire_length ops
  set net [$block findNet $name]
  if {$net eq "NULL" || [lsearch -exact $rerouted $name] < 0} {
    fail "the scratch route wrote a wire for $name, which the patch did not touch"
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set layer ""
  set rule {}
  foreach op $ops {
    set values [lrange $op 1 end]
    switch [lindex $op 0] {
      path {
        set layer [$tech findLayer [lindex $values 0]]
        set rule {}
      }
      rule {
        set rule [$block findNonDefaultRule [lindex $values 0]]
        if {$rule eq "NULL"} {
          fail "$name: no rule [lindex $values 0]"
        }
        set rule [$rule getLayerRule $layer]
      }
      point {
        if {$layer ne ""} {
          if {$rule eq {}} {
            $encoder newPath $layer ROUTED
          } else {
            $encoder newPath $layer ROUTED $rule
          }
          set layer ""
        }
        $encoder addPoint {*}$values
      }
      techvia {
        $encoder addTechVia [$tech findVia [lindex $values 0]]
      }
      via {
        set via [$block findVia [lindex $values 0]]
        if {$via eq "NULL"} {
          fail "$name: no via [lindex $values 0] in the release"
        }
        $encoder addVia $via
      }
      rect {
        $encoder addRect {*}$values
      }
    }
  }
  $encoder end
  if {[$wire length] != $entries} {
    fail "$name: [$wire length] wire entries after encoding, $entries routed"
  }
  puts [format "  %s: %.1f um" $name [expr {double($wire_length) / [$block getDbUnitsPerMicron]}]]
  incr encoded
  set length [expr {$length + $wire_length}]
}
close $f
if {$encoded != [llength $rerouted]} {
  fail "$encoded wires came back for [llength $rerouted] nets"
}
set dbu [$block getDbUnitsPerMicron]
puts [format "wires encoded: %d, %.1f um" $encoded [expr {double($length) / $dbu}]]
# no held wire changed
set moved {}
dict for {name entry} $held {
  lassign $entry net shape
  if {[wire_shape $net] ne $shape} {
    lappend moved $name
  }
}
puts "held wires that changed: [llength $moved] [lrange $moved 0 9]"

# marks back as they were
foreach {name held} $touched_nets {
  lassign $held net mark
  if {[$block findNet $name] ne "NULL"} {
    $net setDoNotTouch $mark
  }
}
foreach {name held} $touched_cells {
  lassign $held inst mark
  $inst setDoNotTouch $mark
}

# no cell added, removed, moved, flipped or changed
set after [cell_places]
set changed {}
dict for {name place} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $place} {
    lappend changed $name
  }
}
dict for {name place} $after {
  if {![dict exists $before $name]} {
    lappend changed $name
  }
}
puts "cells changed, moved, added or removed: [llength $changed] [lrange $changed 0 9]"
if {[llength $changed] > 0} {
  fail "the patch is not metal-only: [llength $changed] cells differ from the release"
}
check_antennas -report_file $out_dir/antenna.rpt

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/final.v
if {[llength $moved] > 0} {
  fail "[llength $moved] wires that the patch does not touch were changed by the router"
}

# extraction with sign-off's rules in a session of its own (the extractor
# rewrites the wires it reads), then timing at SS and FF on it
set script $out_dir/extract.tcl
set f [open $script w]
puts $f [list read_db $out_dir/final.odb]
puts $f "define_process_corner -ext_model_index 0 X"
puts $f [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
puts $f [list write_spef $out_dir/final.spef]
close $f
exec openroad -exit -no_init -threads 1 $script > $out_dir/extract.log 2>@1
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/final.spef
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "eco_metal %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [sta::find_pin [$iterm getName]]
      if {$pin ne "NULL"} {
        report_checks -through $pin -path_delay max -scenes slow -format end -digits 1 >> $out_dir/patched_paths.rpt
      }
    }
  }
}
puts "eco_metal: done"
