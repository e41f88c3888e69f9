#!/usr/bin/env bash
# Plan without the collector's dispatch budget

# Copies the plan with the row of the collector's dsp_* budget left out of the section "Port budgets", so that the
# budget generator must refuse it.
#   bash tests/cases/handoff_budgets_bad.sh PLAN BAD_PLAN
set -eu
plan=$1
bad=$2

# Drop the four lines of the row that names dsp_* for operand_collector
awk '
  /^   \* - ``operand_collector``$/ { held = $0; next }
  held != "" && /^     - ``dsp_\*``$/ { skip = 2; held = ""; next }
  held != "" { print held; held = "" }
  skip > 0 { skip--; next }
  { print }
' "$plan" > "$bad"
if cmp -s "$plan" "$bad"; then
  echo "handoff-bad: the dispatch budget row was not found in $plan"
  exit 1
fi
echo "handoff-bad: $bad lacks the collector's dispatch budget"
