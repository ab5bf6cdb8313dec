# slow and fast corners; the macros have a typical view only, read for both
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
set threads [expr {[info exists ::env(DRT_THREADS)] ? $::env(DRT_THREADS) : 8}]
set_thread_count $threads

# setRC.tcl also sets the via resistances in the database, which the
# extractor reads
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M7
set_routing_layers -signal M2-M7 -clock M6-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use

set reports $::env(REPORT_DIR)
file mkdir $reports
set block [ord::get_db_block]

# figures of a step, one line each, with its run time and peak memory
proc violators {side scene} {
  set pins {}
  foreach end [sta::find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0] {
    if {[$end slack] < 0} {
      dict set pins [sta::get_full_name [$end pin]] [$end slack]
    }
  }
  return $pins
}

proc peak_memory {} {
  set status [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $status] -> kilobytes
  close $status
  # the next step's peak starts from here
  set reset [open /proc/self/clear_refs w]
  puts $reset 5
  close $reset
  return [expr {$kilobytes / 1048576.0}]
}

set ::step_start [clock seconds]
proc figures {step {markers -}} {
  set slow [sta::find_scene slow]
  set line [format "eco %-13s %7.1f %9.1f" $step \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
  foreach scene {slow fast} {
    append line [format " %7.1f %8.1f %4d" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] min]] [dict size [violators min $scene]]]
  }
  append line [format " %5d %4d %7s %6d %5.1f" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    $markers [expr {[clock seconds] - $::step_start}] [peak_memory]]
  puts $line
  set ::step_start [clock seconds]
}

# usable cells of each threshold class and of the HB delay cells
proc cell_classes {step} {
  sta::redirect_string_begin
  report_dont_use
  set barred [lrange [split [string trim [sta::redirect_string_end]] "\n"] 1 end]
  set barred [lsort -unique [lmap name $barred {string trim $name}]]
  set usable {LVT 0 RVT 0 SLVT 0 HB 0}
  set total {LVT 0 RVT 0 SLVT 0 HB 0}
  foreach name [lsort -unique [lmap cell [get_lib_cells *] {get_name $cell}]] {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
      continue
    }
    set class [dict get {L LVT R RVT SL SLVT} $flavor]
    set classes [list $class]
    if {[string match HB* $name]} {
      lappend classes HB
    }
    foreach class $classes {
      dict incr total $class
      if {[lsearch -exact -sorted $barred $name] < 0} {
        dict incr usable $class
      }
    }
  }
  set line "eco cells for $step:"
  foreach class {LVT RVT SLVT HB} {
    append line " $class [dict get $usable $class] of [dict get $total $class]"
  }
  puts $line
}

# The extractor rewrites every wire it reads and drops the router's patches,
# so a database is extracted in a session of its own, with sign-off's rules.
proc extract {odb spef} {
  set script [file rootname $spef].tcl
  set out [open $script w]
  puts $out [list read_db $odb]
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
  puts $out [list write_spef $spef]
  puts $out {regexp {VmHWM:\s+\d+} [read [open /proc/self/status]] peak}
  puts $out {puts $peak}
  close $out
  set log [file rootname $spef].log
  exec openroad -exit -no_init -threads 1 $script > $log 2>@1
  set file [open $log]
  regexp {VmHWM:\s+(\d+)} [read $file] -> kilobytes
  close $file
  puts [format "extraction of %s: %.1f GB peak" [file tail $odb] [expr {$kilobytes / 1048576.0}]]
}

proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The clock stage names each buffer's output net after the buffer, and the
# timer reads a SPEF node NAME:N of such a net as pin N of instance NAME, so
# these clock nets lost nodes: hold at FF read -5.8 ps on run r06's routes,
# against sign-off's -15.5 ps. They get the suffix that the final stage would
# give them.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    while {[$block findNet $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# the routed parasitics, read before the constraints (whose port budgets
# ask for clock arrivals) and again after them, as sign-off does
write_db $reports/routed.odb
extract $reports/routed.odb $reports/routed.spef
file delete $reports/routed.odb
estimate_parasitics -placement
read_parasitics $reports/routed.spef
read_sdc $::env(SDC)
read_parasitics $reports/routed.spef
file delete $reports/routed.spef
puts [format "eco %-13s %17s %21s %21s %5s %4s %7s %6s %5s" "" "setup SS (ps)" "hold SS (ps)" "hold FF (ps)" \
  slew cap router time peak]
puts [format "eco %-13s %7s %9s %7s %8s %4s %7s %8s %4s %5s %4s %7s %6s %5s" step wns tns wns tns ends wns tns ends \
  pins pins markers (s) (GB)]
figures routed

# a wire encoded again with every path of the given type, FIXED or ROUTED;
# the router writes only these opcodes
proc set_wire_type {net type} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend ops [list path [$decoder getLayer]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lappend ops [list rule [$decoder getRule]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend ops [list point {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend ops [list point {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list via [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # the decoder's getRect has no Tcl binding; the deltas follow the opcode
      set at [$decoder getJunctionId]
      lappend ops [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$at + $offset}]}]]
    } else {
      error "[$net getName]: wire opcode $op"
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach op $ops {
    set values [lrange $op 1 end]
    switch [lindex $op 0] {
      path { set layer [lindex $values 0]; set rule {} }
      rule { set rule $values }
      point {
        if {$layer ne ""} {
          $encoder newPath $layer $type {*}$rule
          set layer ""
        }
        $encoder addPoint {*}$values
      }
      via - rect {
        if {$layer ne ""} {
          error "[$net getName]: a path without a point"
        }
        if {[lindex $op 0] eq "via"} {
          $encoder addTechVia {*}$values
        } else {
          $encoder addRect {*}$values
        }
      }
    }
  }
  $encoder end
}

proc wire_shape {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? {} : [list [$wire length] [$wire count]]}
}

# Clock nets are kept out of every repair. The router also rips up wires
# beside its markers: on run r06's routes it moved 87 clock nets, the delay
# buffer ahead of the texel output's clock gate got 39 ps faster, and hold at
# FF fell to -23.4 ps at 247 endpoints. The router takes a net whose wire is
# FIXED as fixed, so the clock wires above the leaves, on M6 and M7 away from
# the cells' pins, are FIXED until after the route. With every clock wire
# FIXED, r06's route still had 6,160 markers after the first iteration,
# against 1,533 without, so the leaves, which reach every register's pin,
# are left to the router.
set clock_nets {}
set fixed 0
foreach net [$block getNets] {
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
        set leaf 1
      }
    }
  }
  if {$clock} {
    dict set clock_nets [$net getName] [list $net [$net isDoNotTouch] [wire_shape $net]]
    $net setDoNotTouch 1
    if {!$leaf && [$net getWire] ne "NULL"} {
      set_wire_type $net FIXED
      incr fixed
    }
  }
}
puts "clock nets held: [dict size $clock_nets], wires fixed above the leaves: $fixed"

# each net's pins with their cells and places, to find the nets to route again
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend places [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $places]
}

# endpoints whose slack on the given side is under a margin in ps (the
# option takes ps, the path ends give seconds)
proc short_of {side scene margin} {
  set pins {}
  foreach end [sta::find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    if {[$end slack] < [sta::time_ui_sta $margin]} {
      dict set pins [sta::get_full_name [$end pin]] [$end slack]
    }
  }
  return $pins
}

# Setup at SS is repaired to a margin. Sign-off read setup 2.2 ps below the
# ECO's last figure in run r08 (+7.9 against +10.1 ps), and r09's routes
# came out at +1.2 ps, which the repair, aiming at zero, left alone.
set setup_margin 10
set setup_floor 3

# what a round leaves for the next: slew and capacitance pins, hold
# endpoints at SS and FF, and setup at SS under the floor
proc left_over {} {
  set setup [expr {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < $::setup_floor}]
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [dict size [violators min slow]] + [dict size [violators min fast]] + $setup}]
}

# A round repairs on the latest extraction, routes what changed, and is
# extracted again. A second round takes what the first one's new wires
# left. On run r08's routes, one round left 110 slew pins, all on five nets
# that the design repair had made, and 4 hold endpoints at FF. On run r11's
# (the layout with spare cells) the second round left 2 slew pins at FF, 0.3
# and 0.4 ps over the limit, which sign-off failed; so rounds go on, up to
# four, until a round leaves nothing.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]
set end_iter [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 30}]
set hold_margin 5
for {set round 1} {$round <= $rounds} {incr round} {
  puts "eco round $round"

  # The hold step below bars SLVT and frees the HB cells. Every round's
  # design and setup repair starts from the first round's list.
  reset_dont_use
  set_dont_use $dont_use

  set routed {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set routed [$net getName] [pin_places $net]
    }
  }
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental

  # Slew and capacitance by Liberty's limits (320 ps on the kit's cells). The
  # resizer sizes and places its buffers on the Steiner estimate of the nets
  # it makes. On run r06's routes a margin of 10% left 35 pins over the limit
  # and one of 20% none; on run r08's the nets it made came out on M2 and M3
  # at 2.5 times the estimated resistance (net15341: 9.8 kOhm, 36 fF, 39
  # loads over 53 um), and their far loads saw 490 ps. Its nets are now
  # estimated with M2's resistance and capacitance, the highest of the
  # signal layers, and the estimate is set back afterwards.
  set_wire_rc -signal -layer M2
  repair_design -slew_margin 20
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M7
  figures "design repair"

  # What the design repair leaves over the limit on extracted wires: on run
  # r08's routes, with M2's estimate, the far loads of four BUFx16f repeaters
  # with 17 to 28 loads and 35 to 51 fF of wire, which the resizer took for
  # repaired. The loads over the limit on each such net get a buffer of their
  # own at their centre.
  report_check_types -max_slew -violators > $reports/slew_$round.rpt
  set over {}
  set file [open $reports/slew_$round.rpt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || [$pin is_top_level_port]} {
        continue
      }
      set net [get_full_name [get_nets -of_objects $pin]]
      if {[dict exists $clock_nets $net]} {
        error "clock net $net over the slew limit at $name"
      }
      if {[get_property $pin direction] eq "input" && [lsearch -exact [dict get [dict merge [dict create $net {}] $over] $net] $name] < 0} {
        dict lappend over $net $name
      }
    }
  }
  close $file
  set split 0
  dict for {net names} $over {
    set xs 0.0
    set ys 0.0
    foreach name $names {
      set inst [sta::sta_to_db_inst [[sta::find_pin $name] instance]]
      lassign [$inst getLocation] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set count [llength $names]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [lmap name $names {sta::find_pin $name}] \
      -location [list [expr {$xs / $count / $dbu}] [expr {$ys / $count / $dbu}]] \
      -buffer_name eco_slew -net_name eco_slew_net
    incr split
  }
  puts "nets whose loads over the slew limit got a buffer of their own: $split"
  figures "slew split"

  # setup at SS to its margin, SLVT allowed
  cell_classes "setup repair"
  if {$round == 1 || [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
    figures "setup repair"
  }

  # hold at both corners, with the HB delay cells and without SLVT, setup kept
  set_dont_use {*_ASAP7_75t_SL}
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
  cell_classes "hold repair"
  repair_timing -hold -hold_margin $hold_margin
  figures "hold repair"

  # Hold repair can leave endpoints short of its margin (RSZ-0064). Each gets
  # a delay cell of its own in front, where setup at SS has room for it:
  # HB1xp67 adds about 35 ps at SS for 15 ps at FF. On run r08 four scan
  # inputs were left at +0.9 ps at FF, under the margin but not negative,
  # and the new wires took 4 ps from them; so every endpoint under the
  # margin is mended, not only the failing ones.
  set mended 0
  set left {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set ends [dict merge [short_of min slow $hold_margin] [short_of min fast $hold_margin]]
    set ends [dict filter $ends script {name slack} {expr {[lsearch -exact $left $name] < 0}}]
    if {[dict size $ends] == 0} {
      break
    }
    foreach name [dict keys $ends] {
      set pin [sta::find_pin $name]
      if {[get_property $pin slack_max] < 50} {
        lappend left $name
        continue
      }
      incr mended
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
    }
  }
  puts "hold endpoints under the margin mended by a delay cell: $mended, left without room: [llength $left] $left"
  figures "hold mended"

  # New and resized cells are legalized around the others, which stay put.
  set locked {}
  set moving 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      incr moving
    }
  }
  puts "new and resized cells to legalize: $moving"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Every net whose pins changed or moved loses its wire and is routed again.
  # A clock net among them would have been repaired, which is an error.
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $routed $name] && [dict get $routed $name] eq [pin_places $net])} {
      continue
    }
    if {[dict exists $clock_nets $name]} {
      error "clock net $name changed in the repair"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "nets routed again: $rerouted"

  global_route -end_incremental -congestion_report_file $reports/congestion_$round.rpt
  figures "global route"

  # A pin left without an access point by its new neighbours stops the router
  # (DRT-1231), also on a net that was not touched. That net's wire is
  # destroyed as well and the router run again.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $reports/route_drc.rpt \
        -droute_end_iter $end_iter \
        -output_maze $reports/maze.log \
        -drc_report_iter_step 10 \
        -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    if {$attempt == 5 || ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $text -> inst_name pin_name]} {
      error $message
    }
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    if {[dict exists $clock_nets [$net getName]]} {
      error "clock net [$net getName] has no access point at $inst_name/$pin_name"
    }
    puts "route again without the wire of [$net getName], at $inst_name/$pin_name"
    odb::dbWire_destroy [$net getWire]
  }
  set markers [detailed_route_num_drvs]
  figures "detailed route" $markers

  # timing on the new routes' parasitics
  write_db $::env(OUT_ODB)
  extract $::env(OUT_ODB) $reports/eco.spef
  read_parasitics $reports/eco.spef
  figures "extracted" $markers
  set left [left_over]
  puts "eco round $round leaves $left slew, capacitance, hold and setup items, $markers markers"
  if {$markers > 0 || $left == 0} {
    break
  }
}

set moved {}
dict for {name held} $clock_nets {
  lassign $held net touch shape
  $net setDoNotTouch $touch
  if {[$net getWire] ne "NULL"} {
    set_wire_type $net ROUTED
  }
  if {[wire_shape $net] ne $shape} {
    lappend moved $name
  }
}
puts "clock nets whose wires changed: [llength $moved] [lrange $moved 0 9]"
check_antennas -report_file $reports/antenna.rpt
write_db $::env(OUT_ODB)
figures eco $markers
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -scenes {slow fast} -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# Shift mode's constraints read over the functional ones give its setup
# exactly (run r06: 453.6 ps at SS, as sign-off), since its port budgets are
# the larger ones. Its hold does not come out right this way; sign-off found
# it equal to the functional hold on run r06.
read_sdc $::env(SDC_SHIFT)
set slow [sta::find_scene slow]
puts [format "eco %-13s %7.1f %9.1f" "shift setup" [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]

# the router's markers, last
if {$markers > 0} {
  file copy -force $::env(OUT_ODB) $::env(OUT_ODB).failed
  error "$markers router markers left after the ECO's route"
}
