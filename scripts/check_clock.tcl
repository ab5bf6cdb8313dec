# the specification's clock limits, in ps
set insertion_limit 350.0
set skew_limit 80.0
set corners {SS TT FF}

# one session a corner, so that no corner's views leak into another's figures
if {![info exists ::env(CORNER)]} {
  set failed 0
  foreach corner $corners {
    set status [catch {exec env CORNER=$corner openroad -exit -no_init -threads 4 [info script] 2>@1} output]
    set line [lsearch -inline -regexp [split $output \n] "^$corner "]
    if {$line eq ""} {
      puts "$corner no result"
      puts [join [lrange [split $output \n] end-5 end] \n]
      set failed 1
      continue
    }
    foreach extreme [lsearch -all -inline -regexp [split $output \n] {^(earliest|latest) }] {
      puts "  $extreme"
    }
    puts $line
    if {$status || ![string match "* pass" $line]} {
      set failed 1
    }
  }
  exit $failed
}

read_db $::env(IN_ODB)
source flow/scripts/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M7
# SPEF: a file, or a folder with one extracted file a corner (CORNER.spef),
# as the sign-off run writes them
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
  if {[file isdirectory $spef]} {
    set spef [file join $spef $::env(CORNER).spef]
  }
  if {![file exists $spef]} {
    puts "$::env(CORNER) no parasitics: $spef not found fail"
    exit 1
  }
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

proc latest_rise {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [expr {[[$paths next] arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

# sinks: every load of the clock network that passes the clock no further
set block [ord::get_db_block]
set sinks {}
set pending [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set forward {}
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [sta::is_clock [sta::find_pin [$output getName]]]} {
        lappend forward [$output getNet]
      }
    }
    set master [[$iterm getInst] getMaster]
    if {[llength $forward]} {
      lappend pending {*}$forward
    } elseif {[$master isSequential] || [$master isBlock]} {
      set pin [sta::find_pin [$iterm getName]]
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# a register or macro clock pin that the traversal missed is off the tree
set missing 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $sinks [get_full_name $pin]]} {
    incr missing
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction==input"] {
    if {[get_property $pin is_clock] && ![dict exists $sinks [get_full_name $pin]]} {
      incr missing
    }
  }
}

set earliest ""
set latest ""
set unclocked 0
dict for {name pin} $sinks {
  set arrival [latest_rise $pin]
  if {$arrival eq ""} {
    incr unclocked
    continue
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
}
if {$latest eq ""} {
  puts "$::env(CORNER) no clock arrival at any of [dict size $sinks] sinks fail"
  exit 1
}

# every sink's arrival, for reading the tree (SINK_DUMP=FILE)
if {[info exists ::env(SINK_DUMP)]} {
  set dump [open $::env(SINK_DUMP) w]
  dict for {name pin} $sinks {
    puts $dump "$name [latest_rise $pin]"
  }
  close $dump
}

set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
puts "earliest [format %.1f [lindex $earliest 0]] ps at [lindex $earliest 1]"
puts "latest [format %.1f $insertion] ps at [lindex $latest 1]"
set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit && !$missing && !$unclocked ? "pass" : "fail"}]
puts [format "%s insertion %.1f ps (limit %.0f) skew %.1f ps (limit %.0f) sinks %d off tree %d unclocked %d %s" \
  $::env(CORNER) $insertion $insertion_limit $skew $skew_limit [dict size $sinks] $missing $unclocked $verdict]
exit [expr {$verdict ne "pass"}]
