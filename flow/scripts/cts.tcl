read_db $::env(IN_ODB)
source flow/scripts/libraries.tcl
read_sdc $::env(SDC)
set_thread_count 4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M6-M7

# Clock nets above the leaves (trunk, H-tree, taps, delay buffers and the
# tree's upper levels) are routed on M6 and M7, the leaves with the
# signals. The platform estimates clock wires at 51 ohm/um, so the upper
# nets are estimated with M7, the more resistive of the two.
set_wire_rc -clock -layer M7

set root_net [[$block findBTerm clk] getNet]
set trunk_cell [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Moves a point off every macro and its halo, to the nearest free side.
proc clear_of_macros {x y margin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [macro_box $inst] x0 y0 x1 y1
    set pad $margin
    if {$inst eq $::sensor} {
      set pad [expr {$pad + $::sensor_halo}]
    }
    set x0 [expr {$x0 - $pad}]
    set y0 [expr {$y0 - $pad}]
    set x1 [expr {$x1 + $pad}]
    set y1 [expr {$y1 + $pad}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

proc add_clock_buffer {name master x y parent} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # a net named as an instance reads in SPEF as that instance's pins
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $parent
  [$inst findITerm Y] connect $net
  return $net
}

# macro clock pins off the register tree
set macro_pins {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "macro clock pins detached: [llength $macro_pins]"

# sensor keep-out
set core [$block getCoreArea]
set sensor_halo [expr {4 * $dbu}]
set sensor [$block findInst u_sensor]
lassign [macro_box $sensor] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_x0 [expr {$keepout_x0 - $sensor_halo}]
set keepout_x1 [expr {$keepout_x1 + $sensor_halo}]

# H-tree centre at the core centre, moved west of the keep-out if the
# centre or its upright bar would fall inside it
set margin [expr {3 * $dbu}]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set span_x [expr {([$core xMax] - [$core xMin]) / 4}]
set span_y [expr {([$core yMax] - [$core yMin]) / 4}]
if {$center_x > $keepout_x0 - $margin && $center_x < $keepout_x1 + $margin} {
  set center_x [expr {$keepout_x0 - $margin}]
}

# trunk from the pin, north along the west edge and then east to the centre
set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set start_y [expr {[$core yMin] + $dbu}]
set leg_y [expr {$center_y - $start_y}]
set leg_x [expr {$center_x - $pin_x}]
set trunk_length [expr {$leg_x + $leg_y}]
set segment_limit [expr {110 * $dbu}]
set segments [expr {int(ceil(double($trunk_length) / $segment_limit))}]

set parent $root_net
set trunk_nets {}
for {set i 0} {$i <= $segments} {incr i} {
  set along [expr {$trunk_length * $i / $segments}]
  if {$along <= $leg_y} {
    set x $pin_x
    set y [expr {$start_y + $along}]
  } else {
    set x [expr {$pin_x + $along - $leg_y}]
    set y $center_y
  }
  lassign [clear_of_macros $x $y $margin] x y
  set parent [add_clock_buffer clk_trunk_$i $trunk_cell $x $y $parent]
  lappend trunk_nets $parent
}
set center_net $parent

# H-tree: upright bar from the centre, two rows of taps. The clock gates'
# taps hang on the centre itself, a buffer ahead of the registers' taps,
# because a gate and its own subtree come after them: on the branches (run
# r07's first tree) the gated subtrees were the latest by 60 ps and set the
# insertion delay.
set gate_parent [expr {[info exists ::env(GATES_ON_BRANCH)] ? "" : $center_net}]
set taps {}
foreach side {south north} sign {-1 1} {
  lassign [clear_of_macros $center_x [expr {$center_y + $sign * $span_y}] $margin] x y
  set branch [add_clock_buffer clk_h_$side $trunk_cell $x $y $center_net]
  dict set branches $side $branch
  if {[info exists ::env(GATES_ON_BRANCH)]} {
    set gate_parent $branch
  }
  lappend trunk_nets $branch
  foreach end {west east} end_sign {-1 1} {
    lassign [clear_of_macros [expr {$center_x + $end_sign * $span_x}] [expr {$center_y + $sign * $span_y}] $margin] x y
    set tap [add_clock_buffer clk_tap_${side}_$end $trunk_cell $x $y $branch]
    set gate_tap [add_clock_buffer clk_gate_tap_${side}_$end $trunk_cell $x $y $gate_parent]
    lappend trunk_nets $tap $gate_tap
    dict set taps ${side}_$end $tap
    dict set gate_taps ${side}_$end $gate_tap
  }
}

# Clock gates hang on taps of their own, so that their trees end about a
# gate and a subtree ahead of the registers' trees.
proc drives_clock_pins {inst} {
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getSigType] eq "CLOCK"} {
        return $net
      }
    }
  }
  return ""
}

# registers and clock gates to the taps of their quadrant
set moved 0
set gates {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[string match clk_trunk_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set quadrant [expr {$y < $center_y ? "south" : "north"}]_[expr {$x < $center_x ? "west" : "east"}]
  set gated [drives_clock_pins $inst]
  $iterm disconnect
  if {$gated ne ""} {
    $iterm connect [dict get $gate_taps $quadrant]
    dict set gates $inst $gated
  } else {
    $iterm connect [dict get $taps $quadrant]
  }
  incr moved
}
puts "sinks moved to quadrant taps: $moved"
foreach quadrant [dict keys $taps] {
  puts [format "tap %-11s %5d registers %4d gates" $quadrant \
    [expr {[llength [[dict get $taps $quadrant] getITerms]] - 1}] \
    [expr {[llength [[dict get $gate_taps $quadrant] getITerms]] - 1}]]
}

# Each quadrant's registers are split at their median x and y into four
# groups, each under a buffer of its own at the group's centre. One tree
# over a quadrant (run r07's first tree) spread its registers over 40 ps.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc split_into_groups {net prefix} {
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set middle_x [median $xs]
  set middle_y [median $ys]
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink iterm x y
    dict lappend groups [expr {$y < $middle_y ? "s" : "n"}][expr {$x < $middle_x ? "w" : "e"}] $sink
  }
  set group_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set found {}
  dict for {part members} $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $members {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    lassign [clear_of_macros [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $::margin] x y
    set group [add_clock_buffer ${prefix}_$part $group_cell $x $y $net]
    foreach sink $members {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $group
    }
    lappend found $group
    puts [format "register group %-40s %4d registers" ${prefix}_$part [llength $members]]
  }
  return $found
}
set register_roots {}
dict for {quadrant tap} $taps {
  lappend register_roots {*}[split_into_groups $tap clk_tap_$quadrant]
}

# Macro clock pins go on taps of their own beside the register taps, an SRAM
# tap for each quadrant and one for the sensor, each pin through a buffer of
# its own beside it. Hung on the registers' leaves (run r05), their wires
# loaded those nets and the skew at SS rose to 98 ps; built by the tree
# builder, two SRAM taps came 100 ps late. Each pin's delay is matched to the
# registers' after the tree, below.
set macro_cell [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set macro_taps {}
set macro_buffers {}
foreach pin $macro_pins {
  lassign $pin name terminal
  set inst [$block findInst $name]
  set iterm [$inst findITerm $terminal]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  if {$inst eq $sensor} {
    set quadrant sensor
    set side [expr {$y < $center_y ? "south" : "north"}]
    lassign [clear_of_macros $x $y $margin] tx ty
  } else {
    set quadrant [expr {$y < $center_y ? "south" : "north"}]_[expr {$x < $center_x ? "west" : "east"}]
    set side [lindex [split $quadrant _] 0]
    lassign [[[[dict get $taps $quadrant] getFirstOutput] getInst] getLocation] tx ty
  }
  if {![dict exists $macro_taps $quadrant]} {
    set net [add_clock_buffer clk_macro_tap_$quadrant $trunk_cell $tx $ty [dict get $branches $side]]
    lappend trunk_nets $net
    dict set macro_taps $quadrant $net
  }
  lassign [clear_of_macros $x $y [expr {$dbu / 2}]] bx by
  set buffer_name clk_macro_[string map {\\ "" [ _ ] _ . _} $name]_$terminal
  set net [add_clock_buffer $buffer_name $macro_cell $bx $by [dict get $macro_taps $quadrant]]
  $iterm connect $net
  lappend macro_buffers [list $buffer_name [expr {$inst eq $sensor ? "sensor" : "sram"}] $net]
}
dict for {key net} $macro_taps {
  puts [format "macro tap %-11s %2d clock pins" $key [expr {[llength [$net getITerms]] - 1}]]
}

# Trunk and H-tree at double spacing and the default width. Double width
# (run r06) made bends and even-multiple widths that the kit's rules forbid.
create_ndr -name clock_trunk -spacing {*2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
foreach net $trunk_nets {
  set inst [[$net getFirstOutput] getInst]
  lassign [$inst getLocation] x y
  puts [format "%-22s %7.2f %7.2f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# nets behind clock gates get trees of their own
set tree_nets [concat $register_roots [dict values $gate_taps] [dict values $gates]]
puts "clock nets below the taps: [llength $tree_nets]"

# a clock gate drives about 32 registers or more
dict for {gate gated} $gates {
  replace_cell [$gate getName] ICGx4_ASAP7_75t_SL
}

set tree_names {}
foreach net $tree_nets {
  lappend tree_names [$net getName]
}
clock_tree_synthesis -clk_nets [join $tree_names] \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -apply_ndr none

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc rise_arrival {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  set latest 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival] * 1e12)}]
  }
  $paths finish
  return $latest
}

proc output_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock pins below a net, through the tree's buffers; tree nets collect in ::tree
proc clock_sinks {net} {
  lappend ::tree $net
  set found {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[$master isBlock] || [$master isSequential]} {
      lappend found $iterm
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[clock_sinks [$output getNet]]
      }
    }
  }
  return $found
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [rise_arrival $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

sta::worst_slack_cmd max

# A gate with a few hundred registers has a subtree two levels deeper than
# the rest, so it is fed straight from the H-tree branch of its side.
# Split into groups under buffers of their own (run r07), its subtrees came
# 40 to 60 ps later still, through the gate's long wires to the groups.
dict for {gate gated} $gates {
  set ::tree {}
  set count [llength [clock_sinks $gated]]
  if {$count > 256} {
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    set side [expr {$y < $center_y ? "south" : "north"}]
    $clock_pin disconnect
    $clock_pin connect [dict get $branches $side]
    puts "[$gate getName] with $count registers fed from the $side branch"
  }
}

# Balancing. The taps' and gates' subtrees are built one by one, so their
# mean arrivals differ by up to 45 ps (run r05). Each subtree root (the
# input of a register tap, of a clock gate, of an SRAM tap and of the
# sensor's buffer) that arrives early gets delay buffers in front of it,
# one a round, until its sinks' mean is within half a buffer's delay (about
# 20 ps at SS) of its aim:
# the latest register subtree's mean for registers and the sensor, and that
# less sram_lead for the SRAMs, so that their 50 ps hold needs few delay
# cells. Arrivals are re-timed after every round.
set sram_lead 35.0
set delay_cell BUFx4_ASAP7_75t_SL
set delay_step 20.0

# clock pins below a net, not through clock gates (each gate is a root)
proc subtree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    if {[$master isBlock] || [$master isSequential]} {
      lappend found $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[subtree_sinks [$output getNet]]
      }
    }
  }
  return $found
}

# roots: name, input pin, kind
set roots {}
foreach net $register_roots {
  set inst [[$net getFirstOutput] getInst]
  lappend roots [list [$inst getName] [$inst findITerm A] register $net]
}
dict for {gate gated} $gates {
  lappend roots [list [$gate getName] [$gate findITerm CLK] register $gated]
}
foreach buffer $macro_buffers {
  lassign $buffer name kind net
  lappend roots [list $name [[$block findInst $name] findITerm A] $kind $net]
}

proc root_mean {root} {
  lassign $root name pin kind net
  set sinks [subtree_sinks $net]
  if {![llength $sinks]} {
    error "subtree root $name has no clock sinks"
  }
  return [mean_arrival $sinks]
}

# Delay put in front of some roots speeds up their neighbours on shared
# nets, so a root can end a round late by more than half a step (18 ps in
# run r07's first tree). Such a root loses its last delay buffer, and a
# root that has lost one gets none again, so that the rounds settle.
proc remove_delay {pin} {
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  if {![string match clk_delay_* [$buffer getName]]} {
    error "[$pin getName] is not driven by a delay buffer"
  }
  remove_buffers [get_cells [$buffer getName]]
}

set inserted 0
set removed 0
set delays [dict create]
set settled [dict create]
set rounds [expr {[info exists ::env(BALANCE_ROUNDS)] ? $::env(BALANCE_ROUNDS) : 10}]
for {set round 0} {$round < $rounds} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  foreach root $roots {
    lappend means [root_mean $root]
  }
  # The aim is set once, from the latest register subtree before any delay:
  # a buffer can overshoot its root's aim by up to half a step, and an aim
  # taken again from the overshot roots would creep later each round.
  if {$round == 0} {
    set aim 0.0
    foreach root $roots mean $means {
      if {[lindex $root 2] eq "register" && $mean > $aim} {
        set aim $mean
        set aim_root [lindex $root 0]
      }
    }
    puts [format "latest register subtree before balancing: %s at %.1f ps" $aim_root $aim]
  }
  set early 0
  set spread {}
  foreach root $roots mean $means {
    lassign $root name pin kind net
    set wanted [expr {$kind eq "sram" ? $aim - $sram_lead : $aim}]
    lappend spread [expr {$mean - $wanted}]
    if {$round == 0} {
      puts [format "  %-45s %-8s %6.1f ps, aim %6.1f" $name $kind $mean $wanted]
    }
    if {$mean - $wanted >= 0.5 * $delay_step && [dict exists $delays $name] && [dict get $delays $name] > 0} {
      remove_delay $pin
      dict incr delays $name -1
      dict set settled $name 1
      incr removed
      incr early
      continue
    }
    if {$wanted - $mean < 0.5 * $delay_step || [dict exists $settled $name]} {
      continue
    }
    # the buffer goes beside the root, between it and its parent net
    lassign [[$pin getInst] getLocation] x y
    set buffer_name clk_delay_${round}_$inserted
    insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::find_pin [$pin getName]]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    [$pin getNet] setSigType CLOCK
    dict incr delays $name
    incr inserted
    incr early
  }
  set spread [lsort -real $spread]
  puts [format "balancing round %d: register aim %.1f ps, roots from %.1f to %+.1f ps of their aim, %d changed" \
    $round $aim [lindex $spread 0] [lindex $spread end] $early]
  if {$early == 0} {
    break
  }
}
puts "delay buffers in front of subtree roots: [expr {$inserted - $removed}] ($inserted put in, $removed taken out)"

# A register that the tree builder hung a level or two above its
# neighbours can arrive 40 ps ahead of its subtree (run r07) and set the
# skew. Every register more than half a step ahead of the SRAMs' aim gets
# a delay buffer of its own.
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
proc register_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend found $iterm
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[register_sinks [$output getNet]]
      }
    }
  }
  return $found
}
set floor [expr {$aim - $sram_lead - 0.5 * $delay_step}]
set ahead 0
foreach iterm [register_sinks $root_net] {
  set inst [$iterm getInst]
  if {[rise_arrival $iterm] >= $floor} {
    continue
  }
  lassign [$inst getLocation] x y
  set buffer_name clk_delay_register_$ahead
  insert_buffer -buffer_cell $delay_cell -load_pins [list [sta::find_pin [$iterm getName]]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  [$iterm getNet] setSigType CLOCK
  incr ahead
}
puts [format "registers ahead of %.1f ps, each given a delay buffer: %d" $floor $ahead]
detailed_placement
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach root $roots {
  puts [format "%-45s %-8s %6.1f ps" [lindex $root 0] [lindex $root 2] [root_mean $root]]
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
file mkdir $reports
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

write_db $::env(OUT_ODB)
