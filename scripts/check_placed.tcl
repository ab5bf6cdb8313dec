# usage: openroad -no_init -exit -db build/txb/4_place.odb scripts/check_placed.tcl
#
# What sign-off's macro and grid checks leave to the project: every macro
# fixed and inside the core, 25 of them, and every supply pin on the net
# that its name gives (sign-off asks only for a net of the right kind).

set block [ord::get_db_block]
if {$block == "NULL"} {
  puts "FAIL  database: none loaded, give it with -db"
  exit 1
}
set failures 0

proc report {passed name text} {
  if {$passed} {
    puts [format "PASS  %-16s %s" $name $text]
  } else {
    puts [format "FAIL  %-16s %s" $name $text]
    incr ::failures
  }
}

# macros
set core [$block getCoreArea]
set macros 0
set loose {}
set outside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  if {![$inst isFixed]} {
    lappend loose "[$inst getName] ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
report [expr {$macros == 25}] "macro count" "$macros macros (16 banks, 8 staging macros and the sensor make 25)"
report [expr {[llength $loose] == 0}] "macros fixed" "[llength $loose] not fixed [lrange $loose 0 9]"
report [expr {[llength $outside] == 0}] "macros in core" "[llength $outside] outside the core [lrange $outside 0 9]"

# supply pins
set checked 0
set wrong {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    incr checked
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend wrong "[$inst getName]/$pin open"
    } elseif {[$net getName] ne $pin} {
      lappend wrong "[$inst getName]/$pin on [$net getName]"
    }
  }
}
report [expr {$checked > 0 && [llength $wrong] == 0}] "supply pins" \
  "$checked pins, [llength $wrong] open or on another net [lrange $wrong 0 9]"

if {$failures} {
  puts "check_placed: $failures failed"
  exit 1
}
puts "check_placed: all passed"
