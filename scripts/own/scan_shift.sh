#!/usr/bin/env bash
# Scan shift simulation of a level's netlist

# Run from the project's root as scan_shift.sh LEVEL. The level's final database is used where it exists, else its
# placed one. OWN_ODB names another database, OWN_OUT another output folder.
set -u
level=${1:-}
out=${OWN_OUT:-build/own/scan_shift/$level}
cells=build/own/scan_shift/cells

fail() {
  echo "own-scan-shift: FAIL $level: $*"
  exit 1
}

test -n "$level" || fail "no level given"
for tool in openroad yosys iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done

# Pick the database
odb=${OWN_ODB:-}
if [ -z "$odb" ]; then
  odb=build/$level/final.odb
  test -f "$odb" || odb=build/$level/placed.odb
fi
test -f "$odb" || fail "neither build/$level/final.odb nor build/$level/placed.odb exists"
mkdir -p "$out" "$cells"
echo "own-scan-shift: $level from $odb"

# Model the cells from the slow corner's Liberty of all three threshold voltages
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
if [ ! -s "$cells/cells.v" ] || [ ! -s "$cells/names.txt" ]; then
  echo "own-scan-shift: modelling the ASAP7 cells from Liberty"
  script="$cells/cells.ys"
  : > "$script"
  for group in AO INVBUF OA SEQ SIMPLE; do
    for vt in LVT RVT SLVT; do
      library=$(ls $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -1)
      test -n "$library" || fail "no $group $vt Liberty in $libraries"
      case $library in
        *.gz) zcat "$library" > "$cells/$(basename $library .gz)"; library=$cells/$(basename $library .gz) ;;
      esac
      echo "read_liberty -ignore_miss_func $library" >> "$script"
    done
  done
  echo "write_verilog -noattr $cells/cells.v" >> "$script"
  timeout 300 yosys -q -l "$cells/cells.log" "$script" > /dev/null 2>&1 || fail "yosys could not model the cells, see $cells/cells.log"
  grep '^module ' "$cells/cells.v" | sed 's/^module \([^(]*\)(.*/\1/' > "$cells/names.txt"
  rm -f "$cells"/*.lib
fi
echo "own-scan-shift: $(wc -l < $cells/names.txt) cell models"

# Write the netlist and trace the chains
partitions=""
if [ "$level" = lancers_oc ] && [ "${OWN_SCAN_PARTITIONS:-1}" = 1 ]; then
  for partition in rf_bank operand_collector; do
    test -s build/own/scan_shift/$partition/chains.txt || fail "the $partition chain table is missing, run own-scan-shift-$partition first"
    test -s build/own/scan_shift/$partition/netlist.v || fail "the $partition netlist is missing"
    partitions="$partitions $partition build/own/scan_shift/$partition/chains.txt"
  done
fi
OWN_LEVEL=$level OWN_ODB=$odb OWN_DIR=$out OWN_CELL_NAMES=$cells/names.txt OWN_PARTITIONS="$partitions" \
  OWN_CLOCK_GATE_MODEL=scripts/own/clock_gate_model.v \
  timeout 600 openroad -no_init -no_splash -exit -threads 1 scripts/own/scan_netlist.tcl > "$out/netlist.log" 2>&1
status=$?
grep -E '^scan-netlist: ' "$out/netlist.log"
test $status -eq 0 || fail "the netlist session exited with $status, see $out/netlist.log"
grep -q '^scan-netlist: PASS' "$out/netlist.log" || fail "the chains could not be traced, see $out/netlist.log"

# Compile, with the partitions' own netlists where the level holds them
netlists=("$out/netlist.v")
stubs="$out/stubs.v"
if [ -n "$partitions" ]; then
  for partition in rf_bank operand_collector; do
    netlists+=(build/own/scan_shift/$partition/netlist.v)
    stubs="$out/stubs_flat.v"
  done
  # Drop the black boxes of the partitions, whose netlists stand in for them
  awk '/^module (rf_bank|operand_collector) /{skip=1} !skip{print} /^endmodule/{skip=0}' "$out/stubs.v" > "$out/stubs_flat.v"
  cat build/own/scan_shift/rf_bank/stubs.v build/own/scan_shift/operand_collector/stubs.v "$out/stubs_flat.v" |
    awk '/^module /{name=$2; keep=!(name in seen); seen[name]=1} keep{print}' > "$out/stubs_all.v"
  stubs="$out/stubs_all.v"
fi
echo "own-scan-shift: compiling ${netlists[*]} with Icarus"
timeout 900 iverilog -g2012 -DLEVEL=$level -I "$out" -o "$out/bench.vvp" -s scan_shift_bench \
  scripts/own/scan_shift_bench.sv "$cells/cells.v" "$stubs" "${netlists[@]}" > "$out/compile.log" 2>&1
status=$?
grep -v -E 'timescale|inherit' "$out/compile.log" | head -20
test $status -eq 0 || fail "iverilog exited with $status, see $out/compile.log"

# Shift
echo "own-scan-shift: shifting"
timeout 1800 vvp -n "$out/bench.vvp" > "$out/sim.log" 2>&1
status=$?
grep '^scan-shift: ' "$out/sim.log"
test $status -eq 0 || fail "vvp exited with $status, see $out/sim.log"
unparsed=$(grep -v -E '^scan-shift: |\$finish called at' "$out/sim.log")
if [ -n "$unparsed" ]; then
  echo "$unparsed" | head -5
  fail "unparsed lines in $out/sim.log"
fi
last=$(grep -E '^scan-shift: (PASS|FAIL)' "$out/sim.log" | tail -1)
if [[ "$last" != "scan-shift: PASS"* ]] || grep -q '^scan-shift: FAIL' "$out/sim.log"; then
  fail "a chain did not shift, see $out/sim.log"
fi
echo "own-scan-shift: PASS $level"
