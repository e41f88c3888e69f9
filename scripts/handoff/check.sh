#!/usr/bin/env bash
# Hand-off views read by their tools

# Run from the project's root with the hand-off folder as the argument. KLayout reads the GDS, and OpenROAD reads
# the abstracts, timing views, netlists, parasitics and constraints, one session for each level, corner and SDC:
# - each partition at the three corners with its parasitics and its functional budgets, timed
# - each partition's budgets in shift and capture, and its own constraints in every mode, on its netlist
# - the top at the three corners in func and at SS and FF in shift and capture, with its parasitics and the
#   partitions' and the monitor's views, timed as in the flat timing
# A session passes when it ends with its PASS line. HANDOFF_ONLY limits the run to the sessions whose names
# (LEVEL_CORNER_SDC, or gds) match one of its patterns. Results go to HANDOFF/check.
set -u
handoff=${1:?the hand-off folder}
out=$handoff/check
only=${HANDOFF_ONLY:-*}
mkdir -p "$out"
passed=0
failed=0
missed=""

for tool in openroad timeout "${PYTHON_EXE:-}"; do
  if [ -z "$tool" ] || ! command -v "$tool" >/dev/null; then
    echo "handoff-check: FAIL ${tool:-PYTHON_EXE} is not installed"
    exit 1
  fi
done

read -r -a patterns <<< "$only"
selected() {
  local pattern
  for pattern in "${patterns[@]}"; do
    [[ $1 == $pattern ]] && return 0
  done
  return 1
}

# Record one session by its last line
judge() {
  local name=$1 log=$2 status=$3
  grep -E '^handoff-check: ' "$log" | grep -v ' PASS$'

  # Count an object that a view or constraint names and the design lacks as a failure
  if grep -E '^\[WARNING [A-Z]+-[0-9]+\] .*not found' "$log" | head -3 | grep .; then
    status=1
  fi
  if [ "$status" -eq 0 ] && tail -1 "$log" | grep -q -E '^handoff-check: .*PASS$'; then
    passed=$((passed + 1))
    echo "handoff-check: $name PASS"
  else
    failed=$((failed + 1))
    missed="$missed $name"
    grep -E 'ERROR|Error|FAIL' "$log" | grep -v '^handoff-check: ' | head -3
    echo "handoff-check: $name FAIL, see $log"
  fi
}

# Run one OpenROAD session: LEVEL CORNER SDC TIMED BUDGETS
session() {
  local level=$1 corner=$2 sdc=$3 timed=$4 budgets=$5
  local kind name
  kind=$([ "$budgets" = 1 ] && echo budgets || echo sdc)
  name=${level}_${corner}_${kind}_$(basename "$sdc" .sdc | sed "s/^${level}_//")
  selected "$name" || return 0
  echo "handoff-check: $name"
  HANDOFF_DIR=$handoff HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_SDC=$sdc HANDOFF_OUT=$out/$name \
    HANDOFF_SPEF=$timed HANDOFF_BUDGETS=$budgets FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    timeout 1800 openroad -no_init -no_splash -exit -threads 1 scripts/handoff/check_level.tcl > "$out/$name.log" 2>&1
  judge "$name" "$out/$name.log" $?
}

# Read the GDS
if selected gds; then
  echo "handoff-check: gds"
  timeout 1200 "$PYTHON_EXE" scripts/handoff/check_gds.py "$handoff" > "$out/gds.log" 2>&1
  judge gds "$out/gds.log" $?
fi

# Time each partition on its budgets and read its other constraints
for level in rf_bank operand_collector; do
  for corner in SS TT FF; do
    session $level $corner "$handoff/budgets/${level}_func.sdc" 1 1
  done
  for mode in shift capture; do
    session $level TT "$handoff/budgets/${level}_$mode.sdc" 0 1
  done
  for mode in func shift capture; do
    session $level TT "$handoff/sdc/${level}_$mode.sdc" 0 0
  done
done

# Time the top on the partitions' and the monitor's views
for corner in SS TT FF; do
  session lancers_oc $corner "$handoff/sdc/lancers_oc_func.sdc" 1 0
done
for corner in SS FF; do
  for mode in shift capture; do
    session lancers_oc $corner "$handoff/sdc/lancers_oc_$mode.sdc" 1 0
  done
done

test -z "$missed" || echo "handoff-check: failed:$missed"
echo "handoff-check: $passed passed, $failed failed"
if [ $((passed + failed)) -eq 0 ]; then
  echo "handoff-check: FAIL no session matched $only"
  exit 1
fi
test $failed -eq 0
