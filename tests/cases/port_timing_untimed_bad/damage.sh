#!/usr/bin/env bash
# Port timing with a scan port that neither side times

set -eu
good=${1:?usage: damage.sh GOOD_WORK_DIR BAD_WORK_DIR}
bad=${2:?usage: damage.sh GOOD_WORK_DIR BAD_WORK_DIR}

# Copy both sides of a passing comparison
mkdir -p "$bad"
for file in block.tsv model.tsv block.log model.log; do
  [ -s "$good/$file" ] || { echo "damage: missing $good/$file"; exit 1; }
  cp "$good/$file" "$bad/$file"
done

# Drop the setup path of scan_in[0] on both sides, as a constant on the chain head would
for side in block model; do
  awk -F '\t' 'BEGIN {OFS = "\t"} $2 == "scan_in[0]" && $3 == "setup" {$4 = "-"; $5 = "none"; found = 1} {print}
    END {exit !found}' "$good/$side.tsv" > "$bad/$side.tsv" || { echo "damage: no scan_in[0] setup row in $good/$side.tsv"; exit 1; }
done
echo "damage: wrote $bad with scan_in[0] setup untimed on both sides"
