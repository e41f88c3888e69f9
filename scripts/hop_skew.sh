#!/usr/bin/env bash
# Clock skew between the levels at FF

# Run from the project's root. SKEW_BUILD names the build folder that holds each level's final.odb and the
# sign-off's parasitics in signoff_LEVEL/parasitics/FF.spef.
set -u
build=${SKEW_BUILD:-build}
out=${SKEW_OUT:-build/hop_skew}
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

fail() {
  echo "hop-skew: FAIL $*"
  exit 1
}

# Liberty at FF
liberty=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    file=$(ls $libraries/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib* 2>/dev/null | head -1)
    test -n "$file" || fail "no $group $vt Liberty at FF in $libraries"
    liberty="$liberty $file"
  done
done
liberty="$liberty $libraries/fakeram_256x64.lib $libraries/fakeregfile_64x64.lib views/droop_thermal_monitor_ff.lib"

# Write each level's netlist and pair it with its parasitics
netlists=""
spefs=""
for level in lancers_oc rf_bank operand_collector; do
  spef=$build/signoff_$level/parasitics/FF.spef
  test -f "$spef" || fail "$spef is missing"
  OWN_LEVEL=$level OWN_ODB=$build/$level/final.odb OWN_DIR=$out timeout 1200 openroad -no_init -no_splash -exit \
    -threads 1 scripts/own/flat_inputs.tcl > "$out/$level.inputs.log" 2>&1 || fail "no netlist of $level, see $out/$level.inputs.log"
  netlists="$netlists $out/$level.v"
  spefs="$spefs $level $spef"
  echo "hop-skew: $level from $build/$level/final.odb and $spef"
done

# Measure in one flat session
SKEW_LIBERTY="$liberty" SKEW_NETLISTS="$netlists" SKEW_SPEFS="$spefs" timeout 2400 sta -no_init -no_splash -exit \
  -threads 1 scripts/hop_skew.tcl > "$out/fast.log" 2>&1 || fail "the session stopped, see $out/fast.log"
grep '^hop-skew: ' "$out/fast.log"
