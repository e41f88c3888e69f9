#!/usr/bin/env bash
# Protocol model runs
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/model
limit=300
threads=4
passed=0
failed=0
mkdir -p "$out"

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool is not installed (apt-get install rumur gcc coreutils)"
    exit 1
  fi
done

report() {
  echo "$1"
  if [[ $1 == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Generate, compile and run one variant of a model
# The third argument is "pass", or the message with which the variant must fail.
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m
  local log=$out/$name.log
  cp "$here/$model.m" "$source"

  # Set the variant's constants
  local setting key value
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: [0-9]*;" "$source"; then
      report "FAIL $name: $model.m has no constant $key"
      return
    fi
    sed -i "s/^  $key: [0-9]*;/  $key: $value;/" "$source"
  done

  echo "run $name ($model.m $*)"
  if ! rumur --threads "$threads" --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    report "FAIL $name: rumur failed, see $out/$name.rumur.log"
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    report "FAIL $name: cc failed, see $out/$name.cc.log"
    return
  fi

  local start status=0 seconds explored
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  explored=$(grep -o "[0-9]* states, [0-9]* rules fired" "$log" | tail -n 1)

  # Judge the run
  if [[ $status -eq 124 ]]; then
    report "FAIL $name: no result within $limit s"
  elif [[ $expect == pass ]]; then
    if [[ $status -eq 0 ]] && grep -q "No error found" "$log"; then
      report "PASS $name: $explored, $seconds s"
    else
      report "FAIL $name: $(grep -m 1 -A 2 'error trace for' "$log" | tail -n 1 | sed 's/^\s*//'), see $log"
    fi
  elif [[ $status -ne 0 ]] && grep -qF "$expect" "$log"; then
    report "PASS $name: fails as it must ($expect), $seconds s"
  else
    report "FAIL $name: expected the failure \"$expect\", see $log"
  fi
}

# Message model
run messages messages pass
run messages_late_beat messages "register differs from its latest load" FAULT=1
run messages_one_notice messages "bank queues and notices match the half-row phases" FAULT=2
run messages_war_one_report messages "write lands before a read of the old value was granted" FAULT=3
run messages_report_early messages "write lands before a read of the old value was granted" FAULT=4
run messages_no_raw messages "register differs from its latest load" FAULT=5
run messages_repeat_overwrite messages "register differs from its latest load" FAULT=6

# Pipeline model
# One queue entry per bank makes the writer wait for credits, which two entries never do with two tags.
run pipeline pipeline pass
run pipeline_credit pipeline pass DEPTH=1 RELEASE_LIMIT=20
run pipeline_one_commit pipeline "no commit is lost" FAULT=1
run pipeline_free_at_release pipeline "beat outcome differs from the ports" FAULT=2
run pipeline_pick_at_completion pipeline "staging written and read at one address in one cycle" FAULT=3
run pipeline_no_credit pipeline "credits match the bank queues" FAULT=4 DEPTH=1 RELEASE_LIMIT=20
run pipeline_keep_ready pipeline "a half-row is written at most once" FAULT=5
run pipeline_slow_release pipeline "complete load not released in time" RELEASE_LIMIT=13

echo "model: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
