# The spare cells against the implementation plan (section Spare cells):
# prints the number of spares of each kind, the number of clusters and the
# largest distance from a register to the centre of its nearest cluster, and
# fails on
#   - no spare cells at all, or a cell named spare_* of an unknown master;
#   - a cluster that lacks a kind of the mix (a kind may have more cells);
#   - a register further from every cluster than the plan's reach (25 um);
#   - a spare input not tied to one of its cluster's tie cells, a spare
#     output that drives anything, a combinational spare, tie cell or tie net
#     not marked dont_touch;
#   - a spare flip-flop whose clock pin is not on the clock (the root before
#     the tree, a clock net after it), or that is on a scan chain (SCAN_LIST);
#   - with MAP (spare_map.tcl on the run's global route), a cluster centre in
#     a window whose global-route use on M2 to M5 is 0.90 or more.
# Registers are the sequential cells other than clock gates and spares,
# taken at the centres of their outlines.
#
# usage: [MAP=map.csv] [SCAN_LIST=scan_chains.txt] \
#   openroad -no_init -exit -db DATABASE scripts/check_spares.tcl

set block [ord::get_db_block]
if {$block == "NULL"} {
  puts "FAIL  database: none loaded, give it with -db"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set reach 25.0
set use_limit 0.90
set window 5.0
set failures 0

proc report {passed name text} {
  puts [format "%s  %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr ::failures
  }
}

# kind, master and the least count in a cluster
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
  tielo TIELOx1_ASAP7_75t_R 2
}
foreach {kind master least} $mix {
  set kind_of($master) $kind
  set total($kind) 0
}

set scan_cells [dict create]
if {[info exists ::env(SCAN_LIST)]} {
  if {![file exists $::env(SCAN_LIST)]} {
    report 0 scan-list "$::env(SCAN_LIST) not found"
  } else {
    set f [open $::env(SCAN_LIST)]
    while {[gets $f line] >= 0} {
      if {[string index $line 0] ne "#" && [llength $line] >= 3} {
        dict set scan_cells [lindex $line 2] 1
      }
    }
    close $f
  }
}

set clusters [dict create]
set registers {}
set wiring_faults {}
proc fault {text} {
  if {[llength $::wiring_faults] < 10} {
    puts "  $text"
  }
  lappend ::wiring_faults $text
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
    if {[string match spare_* $name]} {
      fault "$name is not named spare_CLUSTER_KIND_INDEX"
      continue
    }
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
      lappend registers [list $cx $cy $name]
    }
    continue
  }
  if {![info exists kind_of($master)] || $kind_of($master) ne $kind} {
    fault "$name is a $master, not a spare of kind $kind"
    continue
  }
  incr total($kind)
  dict lappend clusters $cluster [list $kind $cx $cy]

  set sequential [[$inst getMaster] isSequential]
  if {!$sequential && ![$inst isDoNotTouch]} {
    fault "$name is not marked dont_touch"
  }
  if {$sequential && [dict exists $scan_cells $name]} {
    fault "$name is on a scan chain"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    if {$type in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [$mterm getName]
    if {$type eq "CLOCK"} {
      if {$net eq "NULL" || !([$net getSigType] eq "CLOCK" || [$net getName] eq "clk")} {
        fault "$name/$pin is not on the clock"
      }
    } elseif {[$mterm getIoType] eq "INPUT"} {
      set tie ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set tie [[$other getInst] getName]
          }
        }
      }
      if {![string match spare_${cluster}_tielo* $tie]} {
        fault "$name/$pin is not tied by its cluster's tie cell"
      } elseif {![$net isDoNotTouch]} {
        fault "tie net [$net getName] is not marked dont_touch"
      }
    } elseif {$kind ne "tielo" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      fault "$name/$pin drives [$net getName]"
    }
  }
}

set count 0
set line {}
foreach {kind master least} $mix {
  incr count $total($kind)
  lappend line "$kind $total($kind)"
}
puts "spares by kind ($count cells): [join $line {, }]"
report [expr {$count > 0}] spares "$count spare and tie cells in [dict size $clusters] clusters"
report [expr {[llength $wiring_faults] == 0}] spare-wiring "[llength $wiring_faults] faults in ties, outputs, dont_touch, clock and scan"

# every kind in every cluster, and the clusters' centres
set centres {}
set short {}
foreach cluster [lsort [dict keys $clusters]] {
  set members [dict get $clusters $cluster]
  foreach {kind master least} $mix {
    set have [llength [lsearch -all -index 0 $members $kind]]
    if {$have < $least} {
      lappend short "spare_${cluster} has $have $kind of $least"
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 1]}]
    set sum_y [expr {$sum_y + [lindex $member 2]}]
  }
  lappend centres [list $cluster [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}
foreach text [lrange $short 0 9] {
  puts "  $text"
}
report [expr {[llength $short] == 0 && [dict size $clusters] > 0}] cluster-mix \
  "[dict size $clusters] clusters, [llength $short] kinds short"

# reach: each register to the nearest cluster centre
set worst 0.0
set worst_name ""
foreach register $registers {
  lassign $register x y name
  set nearest 1e30
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 1], $y - [lindex $centre 2]))}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
}
set worst [expr {$worst / $dbu}]
if {[llength $centres] == 0} {
  report 0 spare-reach "no cluster to reach"
} else {
  report [expr {$worst <= $reach}] spare-reach \
    [format "%.1f um from %s to its nearest cluster, over %d registers (at most %.0f)" $worst $worst_name [llength $registers] $reach]
}

# congestion at each cluster's centre on the run's global route
if {[info exists ::env(MAP)]} {
  if {![file exists $::env(MAP)]} {
    report 0 spare-channels "$::env(MAP) not found"
  } else {
    set use [dict create]
    set f [open $::env(MAP)]
    gets $f
    while {[gets $f row] >= 0} {
      lassign [split $row ,] x0 y0 ratio
      dict set use [expr {int(round($x0 / $window))}],[expr {int(round($y0 / $window))}] $ratio
    }
    close $f
    set highest 0.0
    set highest_name -
    set crowded {}
    set unread {}
    foreach centre $centres {
      lassign $centre cluster x y
      set key [expr {int($x / ($window * $dbu))}],[expr {int($y / ($window * $dbu))}]
      if {![dict exists $use $key] || [dict get $use $key] eq "nan"} {
        lappend unread spare_$cluster
        continue
      }
      set ratio [dict get $use $key]
      if {$ratio > $highest} {
        set highest $ratio
        set highest_name spare_$cluster
      }
      if {$ratio >= $use_limit} {
        lappend crowded "spare_$cluster ($ratio)"
      }
    }
    if {[llength $unread]} {
      puts "  no global-route use read at [join $unread {, }]"
    }
    if {[llength $crowded]} {
      puts "  in congested windows: [join $crowded {, }]"
    }
    report [expr {[dict size $use] > 0 && [llength $crowded] == 0 && [llength $unread] == 0}] spare-channels \
      [format "highest global-route use on M2 to M5 at a cluster %.3f, at %s (below %.2f)" $highest $highest_name $use_limit]
  }
}

if {$failures} {
  puts "check_spares: $failures failed"
  exit 1
}
puts "check_spares: all passed"
