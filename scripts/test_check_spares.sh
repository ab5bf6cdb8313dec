#!/bin/bash
# The spare check must fail on bad input: on a database without spares, on
# one where a single spare (spare_00_xor2_0, the only XOR of cluster 0) has
# been taken out, and on one where every cluster but spare_00 has been taken
# out, which leaves registers over the reach. Each case passes here only if the check fails and
# names the fault.
# usage: scripts/test_check_spares.sh DB_WITHOUT_SPARES DB_WITH_SPARES WORK_FOLDER
set -u
bare=$1
spared=$2
work=$3
mkdir -p "$work"
status=0

openroad -no_init -exit -db "$bare" scripts/check_spares.tcl > "$work/bare.log" 2>&1
if [ $? -ne 0 ] && grep -q "^FAIL  spares " "$work/bare.log"; then
  echo "PASS  the check fails on a database without spares"
else
  echo "FAIL  the check did not fail on a database without spares"; status=1
fi

cat > "$work/drop.tcl" <<TCL
set inst [[ord::get_db_block] findInst spare_00_xor2_0]
if {\$inst eq "NULL"} { puts "no spare_00_xor2_0"; exit 1 }
\$inst setDoNotTouch 0
foreach iterm [\$inst getITerms] {
  if {[\$iterm getNet] ne "NULL"} { [\$iterm getNet] setDoNotTouch 0 }
}
odb::dbInst_destroy \$inst
write_db $work/dropped.odb
TCL
if ! openroad -no_init -exit -db "$spared" "$work/drop.tcl" > "$work/drop.log" 2>&1; then
  echo "FAIL  could not make the database with a spare taken out"; status=1
else
  openroad -no_init -exit -db "$work/dropped.odb" scripts/check_spares.tcl > "$work/dropped.log" 2>&1
  if [ $? -ne 0 ] && grep -q "spare_00 has 0 xor2 of 1" "$work/dropped.log"; then
    echo "PASS  the check fails on a cluster without its XOR"
  else
    echo "FAIL  the check did not fail on a cluster without its XOR"; status=1
  fi
fi

# every cluster but spare_00 taken out: registers across the die are then
# far over the plan's reach from the one cluster left
cat > "$work/far.tcl" <<TCL
set block [ord::get_db_block]
set removed 0
foreach inst [\$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [\$inst getName] -> cluster] && \$cluster ne "00"} {
    \$inst setDoNotTouch 0
    foreach iterm [\$inst getITerms] {
      if {[\$iterm getNet] ne "NULL"} { [\$iterm getNet] setDoNotTouch 0 }
    }
    odb::dbInst_destroy \$inst
    incr removed
  }
}
if {\$removed == 0} { puts "no cluster but spare_00"; exit 1 }
write_db $work/far.odb
TCL
if ! openroad -no_init -exit -db "$spared" "$work/far.tcl" > "$work/far_make.log" 2>&1; then
  echo "FAIL  could not make the database with one cluster left"; status=1
else
  openroad -no_init -exit -db "$work/far.odb" scripts/check_spares.tcl > "$work/far.log" 2>&1
  if [ $? -ne 0 ] && grep -q "^FAIL  spare-reach " "$work/far.log"; then
    echo "PASS  the check fails on registers over the reach from any cluster"
  else
    echo "FAIL  the check did not fail on registers over the reach"; status=1
  fi
fi
rm -f "$work/dropped.odb" "$work/far.odb"
exit $status
