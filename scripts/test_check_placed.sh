#!/bin/bash
# The placed-database check must fail on bad input: a bank left unfixed and
# moved out of the core, a spare whose VDD pin is left open, and a spare
# whose VDD pin is on VDD_SENSOR. Each case passes here only if the check
# fails and names the fault.
# usage: scripts/test_check_placed.sh DB_WITH_SPARES WORK_FOLDER
set -u
spared=$1
work=$2
mkdir -p "$work"
status=0

# expect NAME EDIT_TCL PATTERN: the check on the edited database fails with PATTERN
expect() {
  local name=$1 edit=$2 pattern=$3
  cat > "$work/$name.tcl" <<TCL
set block [ord::get_db_block]
$edit
write_db $work/$name.odb
TCL
  if ! openroad -no_init -exit -db "$spared" "$work/$name.tcl" > "$work/${name}_make.log" 2>&1; then
    echo "FAIL  could not make the database for $name"; status=1
    return
  fi
  openroad -no_init -exit -db "$work/$name.odb" scripts/check_placed.tcl > "$work/$name.log" 2>&1
  if [ $? -ne 0 ] && grep -q "$pattern" "$work/$name.log"; then
    echo "PASS  the check fails on $name"
  else
    echo "FAIL  the check did not fail on $name"; status=1
  fi
  rm -f "$work/$name.odb"
}

expect bank_loose_outside '
set inst [$block findInst {g_bank\[0\].u_bank_slice.u_bank_ram.u_ram}]
$inst setPlacementStatus PLACED
lassign [$inst getLocation] x y
$inst setLocation [expr {[[$block getCoreArea] xMax] - 1000}] $y
' '^FAIL  macros in core .*1 outside'

expect spare_vdd_open '
set inst [$block findInst spare_00_xor2_0]
$inst setDoNotTouch 0
[$inst findITerm VDD] disconnect
' '^FAIL  supply pins .*spare_00_xor2_0/VDD open'

expect spare_vdd_sensor '
set inst [$block findInst spare_00_xor2_0]
$inst setDoNotTouch 0
[$inst findITerm VDD] connect [$block findNet VDD_SENSOR]
' '^FAIL  supply pins .*spare_00_xor2_0/VDD on VDD_SENSOR'
exit $status
