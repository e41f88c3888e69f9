#!/usr/bin/env bash
# Scan input proof in the functional mode

# Run from the project's root with the level as argument (rf_bank, operand_collector or lancers_oc). With test_mode
# and scan_en held low, the proof shows for every state and input that no register's next state, no output and no
# macro or partition input depends on scan_in. PROOF_ODB names another database, PROOF_OUT another folder.
set -u
level=${1:?level}
odb=${PROOF_ODB:-build/$level/final.odb}
out=${PROOF_OUT:-build/formal/scan_ports/$level}
cells=build/formal/cells
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$out" "$cells"

fail() {
  echo "scan-proof: $level FAIL $*"
  exit 1
}

for tool in openroad yosys timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
test -f "$odb" || fail "$odb is missing"
echo "scan-proof: $level from $odb"

# Model the cells from Liberty
if [ ! -s "$cells/cells.v" ]; then
  echo "scan-proof: modelling the ASAP7 cells from Liberty"
  script=$cells/cells.ys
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
  rm -f "$cells"/*.lib
fi

# Write the netlist and the stubs
PROOF_LEVEL=$level PROOF_ODB=$odb PROOF_DIR=$out timeout 1200 openroad -no_init -no_splash -exit -threads 1 \
  formal/scan_ports/netlist.tcl > "$out/netlist.log" 2>&1
grep '^scan-proof-netlist: ' "$out/netlist.log"
grep -q '^scan-proof-netlist: PASS' "$out/netlist.log" || fail "no netlist, see $out/netlist.log"

# Prove it in Yosys
width=$(grep -m 1 -E '^\s*input \[[0-9]+:0\] scan_in;' "$out/netlist.v" | sed -E 's/.*\[([0-9]+):0\].*/\1/')
test -n "$width" || fail "the netlist has no scan_in bus"
width=$((width + 1))
cat > "$out/proof.ys" <<YOSYS
read_verilog $cells/cells.v
read_verilog -formal $out/stubs.v
read_verilog $out/netlist.v
hierarchy -top $level
proc
flatten
async2sync

# Hold the test controls low
# connect must not unset the nets first, which would cut them from the cell pins that flatten joined to them.
cd $level
delete -port w:test_mode w:scan_en
connect -nounset -set test_mode 1'b0
connect -nounset -set scan_en 1'b0
cd ..
opt_clean

# Prove that the partitions see their test controls low
sat -prove-asserts -verify -ignore_unknown_cells
delete t:\$assert

# Compare every next state and output, with scan_in free in the gold copy and low in the gate copy
# Name the registers' outputs first: expose cuts no register whose output has only a private name, such as those
# that async2sync left after the reset synchronizers.
autoname
expose -dff -evert-dff
opt_clean
rename $level gold
copy gold gate
cd gate
delete -port w:scan_in
rename scan_in scan_in_tied
connect -nounset -set scan_in_tied $width'b0
add -input scan_in $width
cd ..
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
opt -fast
stat
sat -verify -prove trigger 0 -show-public -timeout 3000
YOSYS
echo "scan-proof: proving with yosys, see $out/proof.log"
timeout 3600 yosys -q -l "$out/proof.log" "$out/proof.ys" > /dev/null 2>&1
status=$?
test $status -ne 124 || fail "the proof timed out"
if grep -q "model found: FAIL" "$out/proof.log"; then
  fail "scan_in reaches a register, an output or a macro input, or a partition's test control is high, see $out/proof.log"
fi
if [ $status -ne 0 ] || [ "$(grep -c "no model found: SUCCESS" "$out/proof.log")" -ne 2 ]; then
  grep -m 3 "ERROR" "$out/proof.log"
  fail "the proof did not finish, see $out/proof.log"
fi
echo "scan-proof: $level PASS, no register, output or macro input depends on scan_in while test_mode and scan_en are low"
