# Each session writes one corner's model (CORNER), since with several
# corners loaded the fast model gets the slow clock-to-output, which hides
# hold misses at the top.
source flow/scripts/libraries.tcl
read_db $::env(IN_ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The SDC's mean clock arrival gives each net a reduced model with the
# ports' loads in it, which write_timing_model's removal of those loads does
# not reach. Reading the parasitics again drops the reduced models.
read_spef $::env(SPEF)

set library txb_$::env(CORNER)
set raw $::env(OUT_LIB).raw
write_timing_model -library_name $library -cell_name txb $raw

# The model gives the block the area of its cells, and its supply ports as
# signal inputs. It gets the outline's area, supply pins at the corner's
# voltage, and every signal port on VDD.
set file [open $raw]
set text [read $file]
close $file

proc substitute {pattern replacement} {
  upvar text text
  if {[regsub $pattern $text $replacement text] != 1} {
    error "timing model: no single match for $pattern"
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
substitute {\n    area : [0-9.]+ *\n} "\n    area : $area ;\n"

if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $text -> volts]} {
  error "timing model: no nominal voltage"
}
substitute {(\n  nom_voltage[^\n]*\n)} \
  "\\1  voltage_map (VDD, $volts);\n  voltage_map (VDD_SENSOR, $volts);\n  voltage_map (VSS, 0);\n"
foreach {name type} {VDD primary_power VDD_SENSOR primary_power VSS primary_ground} {
  substitute "\n    pin\\(\"$name\"\\) \\{\[^\}\]*\\}" \
    "\n    pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }"
}
regsub -all {(\n +direction : (input|output);)} $text \
  "\\1\n      related_power_pin : \"VDD\";\n      related_ground_pin : \"VSS\";" text

set file [open $::env(OUT_LIB) w]
puts -nonewline $file $text
close $file
file delete $raw
