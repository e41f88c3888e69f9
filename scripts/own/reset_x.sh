#!/usr/bin/env bash
# Control outputs after reset

# Run from the project's root. OWN_REPLACE may name a folder whose files replace the RTL files of the same name.
set -u
out=${OWN_OUT:-build/own/reset_x}
replace=${OWN_REPLACE:-}
mkdir -p "$out"

fail() {
  echo "own-reset-x: FAIL $*"
  exit 1
}

# Check the tools
for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done

# Collect the sources, packages first
sources=(tb/monitor_stimulus.sv)
sources+=($(ls rtl/*/*_pkg.sv))
for folder in rtl/common rtl/bank rtl/collector rtl/top; do
  for file in $(ls $folder/*.sv | grep -v '_pkg\.sv$'); do
    sources+=("$file")
  done
done
sources+=(views/fakeram_256x64.v views/fakeregfile_64x64.v views/droop_thermal_monitor_model.sv)
for index in "${!sources[@]}"; do
  test -f "${sources[$index]}" || fail "${sources[$index]} is missing"
  if [ -n "$replace" ] && [ -f "$replace/$(basename ${sources[$index]})" ]; then
    echo "own-reset-x: ${sources[$index]} replaced by $replace/$(basename ${sources[$index]})"
    sources[$index]=$replace/$(basename ${sources[$index]})
  fi
done

# Model the RTL's clock gate cell
sed 's/\bCELL\b/ICGx1_ASAP7_75t_R/' scripts/own/clock_gate_model.v > "$out/clock_gate_cells.v"

# Compile
echo "own-reset-x: compiling ${#sources[@]} files with Icarus"
timeout 300 iverilog -g2012 -o "$out/bench.vvp" -s reset_x_bench scripts/own/reset_x_bench.sv "$out/clock_gate_cells.v" \
  "${sources[@]}" > "$out/compile.log" 2>&1
status=$?
grep -v -E "sorry: constant selects|cannot be synthesized|timescale" "$out/compile.log" | head -20
test $status -eq 0 || fail "iverilog exited with $status, see $out/compile.log"

# Simulate
echo "own-reset-x: simulating"
timeout 600 vvp -n "$out/bench.vvp" > "$out/sim.log" 2>&1
status=$?
grep "^reset-x:" "$out/sim.log"
test $status -eq 0 || fail "vvp exited with $status, see $out/sim.log"

# Judge the run: every line is the bench's own, and the last verdict is PASS
unparsed=$(grep -v -E '^reset-x: |\$finish called at' "$out/sim.log")
if [ -n "$unparsed" ]; then
  echo "$unparsed" | head -5
  fail "unparsed lines in $out/sim.log"
fi
last=$(grep -E '^reset-x: (PASS|FAIL)' "$out/sim.log" | tail -1)
if [[ "$last" != "reset-x: PASS"* ]] || grep -q '^reset-x: FAIL' "$out/sim.log"; then
  fail "control outputs unknown after reset, or valid outputs not zero in or after it, see $out/sim.log"
fi
echo "own-reset-x: PASS"
