#!/usr/bin/env bash
# Hand-off views with a damaged collector timing view

# Links every view of a hand-off folder into a new one, except the collector's slow Liberty, which is copied with
# its dsp_valid pin renamed, as if the view had been written from another netlist than the abstract.
#   bash tests/cases/handoff_bad_views.sh GOOD_DIR BAD_DIR
set -eu
good=$(realpath "$1")
bad=$2

# Link the good views
for folder in gds lef lib netlist spef sdc budgets; do
  mkdir -p "$bad/$folder"
  for view in "$good/$folder"/*; do
    ln -s "$view" "$bad/$folder/"
  done
done

# Rename one pin of the collector's slow timing view
rm "$bad/lib/operand_collector_ss.lib"
sed 's/pin("dsp_valid")/pin("dsp_valid_late")/' "$good/lib/operand_collector_ss.lib" > "$bad/lib/operand_collector_ss.lib"
grep -q 'pin("dsp_valid_late")' "$bad/lib/operand_collector_ss.lib"
echo "handoff-bad: $bad/lib/operand_collector_ss.lib has dsp_valid renamed"
