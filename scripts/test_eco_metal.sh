#!/bin/bash
# The metal-only ECO stage must refuse a bad patch. Each case applies a
# patch to the released final database without routing (DRY_RUN=1) and
# passes here only if the stage fails and names the fault; the last case
# is the trial patch, which must apply.
# usage: scripts/test_eco_metal.sh RELEASE_ODB SDC GOOD_PATCH WORK_FOLDER
set -u
odb=$1
sdc=$2
good=$3
work=$4
mkdir -p "$work"
status=0

# case name, expected message, patch lines
run_case() {
  local name=$1 expect=$2
  shift 2
  printf '%s\n' "$@" > "$work/$name.patch"
  IN_ODB=$odb PATCH=$work/$name.patch OUT_DIR=$work/$name SDC=$sdc DRY_RUN=1 \
    openroad -exit -no_init -threads 1 flow/scripts/eco_metal.tcl > "$work/$name.log" 2>&1
  local rc=$?
  if [ $rc -ne 0 ] && grep -q -- "$expect" "$work/$name.log"; then
    echo "PASS  $name: the stage fails ($(grep -m1 '^eco_metal:' "$work/$name.log"))"
  else
    echo "FAIL  $name: the stage did not fail with '$expect' (exit $rc)"; status=1
  fi
}

run_case unknown-line "is not an edit" "swap spare_00_inv1_0 A"
run_case still-connected "disconnect it first" "connect spare_00_inv1_0 A VDD"
run_case no-driver "has 0 drivers and 1 loads" \
  "net eco_bad_0" "disconnect spare_00_inv1_0 A" "connect spare_00_inv1_0 A eco_bad_0"
run_case clock-net "is on the clock net" "disconnect spare_00_dff_0 CLK"
run_case missing-cell "no cell spare_99_none_0" "disconnect spare_99_none_0 A"

IN_ODB=$odb PATCH=$good OUT_DIR=$work/good SDC=$sdc DRY_RUN=1 \
  openroad -exit -no_init -threads 1 flow/scripts/eco_metal.tcl > "$work/good.log" 2>&1
if [ $? -eq 0 ] && grep -q "dry run, the patch applies" "$work/good.log"; then
  echo "PASS  $(basename "$good") applies ($(grep -m1 '^patch:' "$work/good.log"))"
else
  echo "FAIL  $(basename "$good") does not apply"; status=1
fi
exit $status
