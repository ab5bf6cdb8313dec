read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One Liberty file gives the units.  No cell power is taken from Liberty:
# the loads are set below.
read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_*]
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis.
# Sign-off takes 0.01 for both, above the extraction rules' figures.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# TT corner, 0.7 V
set supply 0.70
foreach net {VDD VDD_SENSOR} {
  set_pdnsim_net_voltage -net $net -voltage $supply
}
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Loads before placement.  The standard cells' share is spread evenly
# over the rows on load cells 2.16 um apart, which exist in this session
# only.
# Each macro draws the specification's figure (bank 2.5 mW, staging macro
# 1.2 mW) on top of its Liberty power, as at sign-off. Run r08's sign-off
# gave the sums: 5.35 mW a bank and 6.74 mW a staging macro. With the
# specification's figures alone this estimate read 1.39% (VDD) and 2.00%
# (VSS) on r08's grid, where sign-off read 3.68% and 4.63%; with the sums
# it reads 3.88% and 4.96% at the same staging macros.
set bank_mw 5.35
set staging_mw 6.74
set sensor_mw 0.6
set cells_mw $::env(CELLS_MW)

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_mw * 1e-3}]
  } elseif {[string match fakeregfile_* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$staging_mw * 1e-3}]
  } elseif {$master eq "thermal_droop_sensor"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sensor_mw * 1e-3}]
  }
}

set load_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set step [expr {40 * 54}]
set loads {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x + [$load_master getWidth] <= [$box xMax]} {incr x $step} {
    set load [odb::dbInst_create $block $load_master ir_load_[llength $loads]]
    $load setOrient [$row getOrient]
    $load setLocation $x [$box yMin]
    $load setPlacementStatus PLACED
    lappend loads $load
  }
}
global_connect
foreach load $loads {
  set_pdnsim_inst_power -inst [$load getName] -power [expr {$cells_mw * 1e-3 / [llength $loads]}]
}
puts [format "loads: banks %.1f mW, staging %.1f mW, sensor %.1f mW, standard cells %.1f mW on %d load cells" \
  [expr {16 * $bank_mw}] [expr {8 * $staging_mw}] $sensor_mw $cells_mw [llength $loads]]

# sources: the bump points of the sign-off configuration
set points [dict create]
set toml [open $::env(SOURCES)]
foreach line [split [read $toml] "\n"] {
  if {[regexp {^sources\.(\w+)} $line -> net]} {
    continue
  }
  foreach {all x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $line] {
    dict lappend points $net [list $x $y]
  }
}
close $toml

# Drop limits at TT: 3% on VDD, analysed without the two sites it gave
# up, and 2% on VDD_SENSOR.  VSS is reported against the VDD limit.
set limits {VDD 3.0 VDD_SENSOR 2.0 VSS 3.0}
set failed 0
file mkdir $::env(REPORT_DIR)
foreach {net limit} $limits {
  set vsrc $::env(REPORT_DIR)/$net.vsrc
  set file [open $vsrc w]
  foreach point [dict get $points $net] {
    puts $file [format "%s, %s, 0.2, %.3f" {*}$point [expr {$net eq "VSS" ? 0.0 : $supply}]]
  }
  close $file
  set voltages $::env(REPORT_DIR)/$net.voltage.csv
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages

  set worst 0.0
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VSS" ? $voltage : $supply - $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange [split $line ,] 3 4]
    }
  }
  close $file
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "static drop %-10s %5.1f mV  %4.2f%%  limit %.1f%%  worst at (%s)" $net [expr {$worst * 1e3}] $percent $limit [join $where ", "]]
  if {$percent > $limit} {
    set failed 1
  }
}
if {$failed} {
  puts "static drop over the limit"
  exit 1
}
