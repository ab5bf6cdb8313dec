# Reads back a hand-off netlist: links it against one corner's Liberty
# (CORNER, the sensor's from SENSOR_LIB), then reads the SDC and the
# parasitics given in SDC and SPEF, if any.
# usage: CORNER=SS SENSOR_LIB=... NETLIST=... [SDC=...] [SPEF="..."] sta -no_init -exit scripts/check_netlist.tcl
set failures 0

proc report {passed name text} {
  puts [format "%s  %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr ::failures
  }
}

suppress_msg 1212
source flow/scripts/libraries.tcl
set netlist $::env(NETLIST)
set label [file rootname [file tail $netlist]]
read_verilog $netlist
link_design txb

set cells 0
set unbound {}
foreach instance [get_cells *] {
  incr cells
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unbound [get_full_name $instance]
  }
}
report [expr {$cells > 0 && ![llength $unbound]}] link-$label \
  "$cells instances[expr {[llength $unbound] ? ", [llength $unbound] without a Liberty cell: [lrange $unbound 0 4]" : " linked"}]"

if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  read_sdc $::env(SDC)
  report [expr {[llength [all_clocks]] == 1}] sdc-$label "[file tail $::env(SDC)] read, clocks [get_full_name [all_clocks]]"
}

# The clock tree's dummy loads drive no net, so their outputs are listed
# as unannotated drivers. Any other driver without parasitics fails.
if {[info exists ::env(SPEF)]} {
  foreach spef $::env(SPEF) {
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
      error "can't read report_parasitic_annotation after $spef"
    }
    set loaded {}
    foreach line [split $text \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        lappend loaded $name
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && $net ne "NULL"} {
        lappend loaded $name
      }
    }
    report [expr {![llength $loaded]}] spef-[file rootname [file tail $spef]] \
      "$listed drivers without parasitics, [llength $loaded] of them on a net[expr {[llength $loaded] ? ": [lrange $loaded 0 4]" : ""}]"
  }
}

if {$failures} {
  error "$failures netlist checks failed"
}
