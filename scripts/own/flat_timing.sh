#!/usr/bin/env bash
# Flat timing across the top and its partitions

# Run from the project's root. Every level's final database is used, with the sign-off parasitics of each corner
# (build/signoff_LEVEL/parasitics/SS.spef and FF.spef) or else the flow's. OWN_FLAT_STAGE=placed reads the placed
# databases instead, with wires estimated from the placement and ideal clocks, which only tests the script.
# OWN_ODB_LEVEL names another database for one level, as LEVEL=PATH.
set -u
stage=${OWN_FLAT_STAGE:-final}
out=${OWN_OUT:-build/own/flat_timing/$stage}
levels="lancers_oc rf_bank operand_collector"
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

fail() {
  echo "own-flat-timing: FAIL $*"
  exit 1
}

for tool in openroad sta timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done

# Liberty of each corner: all three threshold voltages and the macros
liberty() {
  local corner=$1 files="" group vt file
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      file=$(ls $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib* 2>/dev/null | head -1)
      test -n "$file" || return 1
      files="$files $file"
    done
  done
  echo "$files $libraries/fakeram_256x64.lib $libraries/fakeregfile_64x64.lib views/droop_thermal_monitor_${corner,,}.lib"
}
slow_liberty=$(liberty SS) || fail "the slow corner's Liberty is incomplete in $libraries"
fast_liberty=$(liberty FF) || fail "the fast corner's Liberty is incomplete in $libraries"

# Netlists and parasitics of each level
declare -A spef_slow spef_fast
netlists=""
for level in $levels; do
  odb=build/$level/$stage.odb
  if [ -n "${OWN_ODB_LEVEL:-}" ] && [ "${OWN_ODB_LEVEL%%=*}" = $level ]; then
    odb=${OWN_ODB_LEVEL#*=}
  fi
  test -f "$odb" || fail "$odb is missing"
  if [ "$stage" = placed ]; then
    OWN_LEVEL=$level OWN_ODB=$odb OWN_DIR=$out OWN_ESTIMATE=1 OWN_LIBERTY="$slow_liberty" \
      timeout 1200 openroad -no_init -no_splash -exit -threads 1 scripts/own/flat_inputs.tcl > "$out/$level.inputs.log" 2>&1 ||
      fail "could not write the netlist and estimated parasitics of $level, see $out/$level.inputs.log"
    spef_slow[$level]=$out/$level.estimated.spef
    spef_fast[$level]=$out/$level.estimated.spef
    netlists="$netlists $out/$level.v"
    echo "own-flat-timing: $level from $odb, wires estimated from the placement"
    continue
  fi
  # Write the netlist from the database, without filler, decap and tap cells, so that its names are the ones
  # that the parasitics were extracted with
  OWN_LEVEL=$level OWN_ODB=$odb OWN_DIR=$out timeout 1200 openroad -no_init -no_splash -exit -threads 1 \
    scripts/own/flat_inputs.tcl > "$out/$level.inputs.log" 2>&1 || fail "could not write the netlist of $level"
  netlists="$netlists $out/$level.v"
  flow_spef=build/$level/results/asap7/$level/base/6_final.spef
  for corner in SS FF; do
    spef=build/signoff_$level/parasitics/$corner.spef
    if [ ! -f "$spef" ]; then
      test -f "$flow_spef" || fail "neither $spef nor $flow_spef exists"
      echo "own-flat-timing: $level has no sign-off parasitics for $corner, the flow's $flow_spef stands in"
      spef=$flow_spef
    fi
    if [ $corner = SS ]; then spef_slow[$level]=$spef; else spef_fast[$level]=$spef; fi
  done
  echo "own-flat-timing: $level from $odb, parasitics ${spef_slow[$level]} and ${spef_fast[$level]}"
done

# Time each mode, one corner a session, three sessions at a time
propagated=$([ "$stage" = final ] && echo 1 || echo 0)
for corner in slow fast; do
  if [ $corner = slow ]; then
    corner_liberty=$slow_liberty
    spefs="lancers_oc ${spef_slow[lancers_oc]} rf_bank ${spef_slow[rf_bank]} operand_collector ${spef_slow[operand_collector]}"
  else
    corner_liberty=$fast_liberty
    spefs="lancers_oc ${spef_fast[lancers_oc]} rf_bank ${spef_fast[rf_bank]} operand_collector ${spef_fast[operand_collector]}"
  fi
  for mode in func shift capture; do
    test -f constraints/lancers_oc/$mode.sdc || fail "constraints/lancers_oc/$mode.sdc is missing"
    echo "own-flat-timing: timing $mode at the $corner corner"
    OWN_MODE=$mode OWN_CORNER=$corner OWN_LIBERTY="$corner_liberty" OWN_NETLISTS="$netlists" OWN_SPEFS="$spefs" \
      OWN_REPORT=$out/${mode}_$corner.rpt OWN_PROPAGATED=$propagated \
      timeout 1800 sta -no_init -no_splash -exit -threads 1 scripts/own/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1 &
  done
  wait
done

# Judge every session by its own lines
failed=0
for corner in slow fast; do
  for mode in func shift capture; do
    log=$out/${mode}_$corner.log
    grep '^flat-timing: ' "$log"
    if ! tail -1 "$log" | grep -q "^flat-timing: $mode $corner: PASS$" || grep -q "^flat-timing: .*FAIL" "$log"; then
      grep -v -E '^flat-timing: |^Warning|^Found|^ ' "$log" | head -5
      echo "own-flat-timing: FAIL $mode at the $corner corner, see $log"
      failed=1
    fi
  done
done
if [ $failed -ne 0 ]; then
  echo "own-flat-timing: FAIL"
  exit 1
fi
if [ "$stage" = placed ]; then
  echo "own-flat-timing: PASS on the placed databases, with estimated wires and ideal clocks"
else
  echo "own-flat-timing: PASS"
fi
