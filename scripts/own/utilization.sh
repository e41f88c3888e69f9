#!/usr/bin/env bash
# Utilization of each partition's final database

# Run from the project's root. The floorplan check measures utilization (cells, taps and macros over the core) and
# holds it to the level's target, so only its utilization verdict is taken here. OWN_STAGE=placed reads the placed
# databases instead, and OWN_ODB_LEVEL names another database for one level, as LEVEL=PATH.
set -u
out=${OWN_OUT:-build/own/utilization}
mkdir -p "$out"
failed=0
command -v openroad >/dev/null || { echo "own-utilization: FAIL openroad is not installed"; exit 1; }
test -f scripts/check_floorplan.tcl || { echo "own-utilization: FAIL scripts/check_floorplan.tcl is missing"; exit 1; }

for level in rf_bank operand_collector; do
  odb=build/$level/${OWN_STAGE:-final}.odb
  if [ -n "${OWN_ODB_LEVEL:-}" ] && [ "${OWN_ODB_LEVEL%%=*}" = $level ]; then
    odb=${OWN_ODB_LEVEL#*=}
  fi
  if [ ! -f "$odb" ]; then
    echo "own-utilization: FAIL $level: $odb is missing"
    failed=1
    continue
  fi

  # Take the floorplan check's utilization line
  echo "own-utilization: $level from $odb"
  CHECK_LEVEL=$level CHECK_ODB=$odb timeout 600 openroad -no_init -no_splash -exit -threads 1 \
    scripts/check_floorplan.tcl > "$out/$level.log" 2>&1
  line=$(grep -E '^(PASS|FAIL) utilization: ' "$out/$level.log")
  if [ -z "$line" ]; then
    echo "own-utilization: FAIL $level: the floorplan check gave no utilization, see $out/$level.log"
    failed=1
  elif [[ "$line" == PASS* ]]; then
    echo "own-utilization: $level ${line#PASS utilization: }"
  else
    echo "own-utilization: FAIL $level ${line#FAIL utilization: }"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "own-utilization: FAIL"
  exit 1
fi
echo "own-utilization: PASS"
