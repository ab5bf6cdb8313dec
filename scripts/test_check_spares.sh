#!/bin/bash
# The spare check must fail on bad input: on a database without spares, and
# on one where a single spare (spare_00_xor2_0, the only XOR of cluster 0)
# has been taken out. Each case passes here only if the check fails and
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
rm -f "$work/dropped.odb"
exit $status
