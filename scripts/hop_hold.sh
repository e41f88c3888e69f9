#!/usr/bin/env bash
# Partition hold under the minimum input delays

# Run from the project's root. HOP_BUILD names the build folder that holds LEVEL/final.odb and the sign-off's
# parasitics in signoff_LEVEL/parasitics/CORNER.spef, HOP_CONSTRAINTS the constraints to read (constraints) and
# HOP_CORNER the corner (FF).
set -u
build=${HOP_BUILD:-build}
constraints=${HOP_CONSTRAINTS:-constraints}
corner=${HOP_CORNER:-FF}
out=${HOP_OUT:-build/hop_hold}
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out"

# Liberty of the corner, with the sequential cells as the sign-off reads them where its copy exists
liberty() {
  local level=$1 files="" group vt file copy
  for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      file=$(ls $libraries/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib* 2>/dev/null | head -1)
      test -n "$file" || return 1
      copy=$build/signoff_$level/liberty$file
      test -f "$copy" && file=$copy
      files="$files $file"
    done
  done
  echo "$files $libraries/fakeram_256x64.lib $libraries/fakeregfile_64x64.lib"
}

status=0
for level in ${HOP_LEVELS:-rf_bank operand_collector}; do
  for mode in ${HOP_MODES:-func shift capture}; do
    log=$out/${level}_${mode}_$corner.log
    echo "hop-hold: $level $mode $corner"
    HOP_LEVEL=$level HOP_MODE=$mode HOP_CORNER=$corner HOP_ODB=$build/$level/final.odb HOP_SPEF=$build/signoff_$level/parasitics/$corner.spef \
      HOP_LIBERTY="$(liberty $level)" HOP_SDC=$constraints/$level/$mode.sdc \
      timeout 1800 openroad -no_init -no_splash -exit -threads 1 scripts/hop_hold.tcl > "$log" 2>&1 || status=1
    grep "^hop-hold:" "$log" || status=1
  done
done
exit $status
