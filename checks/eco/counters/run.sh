#!/bin/bash
# Run one task of the event counter check

set -o pipefail
task=$1
rtl=$2
work=$3
patch=$4
here=$(cd "$(dirname "$0")" && pwd)

# copy the unit and the check into the work folder
for file in ingoda_dfe_pkg.sv slot_sequencer.sv; do
  if [ ! -f "$rtl/$file" ]; then
    echo "counters: FAIL no $rtl/$file"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work/rtl"
cp "$rtl/ingoda_dfe_pkg.sv" "$rtl/slot_sequencer.sv" "$work/rtl/"
cp "$here/counters.sby" "$here/counters_check.sv" "$work/"

# damage the copy
if [ -n "$patch" ]; then
  echo "counters: applying $patch"
  if ! patch -d "$work" -p1 --batch --no-backup-if-mismatch < "$patch"; then
    echo "counters: FAIL the patch does not apply"
    exit 1
  fi
fi

# run the solver, which ends a run at 280 s
echo "counters: $task on $rtl in $work"
start=$(date +%s)
(cd "$work" && TMPDIR=/tmp sby -f counters.sby "$task") > "$work/$task.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "summary: .*(returned|successful|failed assertion|trace|reached cover|unreached cover)|DONE" "$work/$task.log" \
  | sed 's/^SBY [0-9:]* /  /'
echo "counters: $task ended with status $status after $seconds s"

# judge the result
# The prove and cover tasks pass only on the solver's PASS. A damaged unit must
# fail both reads with a counterexample, and a time-out or error fails it too.
if [ "$task" != bad ]; then
  [ $status -eq 0 ] && echo "counters: PASS $task" && exit 0
  echo "counters: FAIL $task"
  exit 1
fi
missing=0
for name in overruns_read error_drops_read; do
  if ! grep -q "summary:   failed assertion counters_check\.$name " "$work/$task.log"; then
    echo "counters: no counterexample for $name"
    missing=1
  fi
done
if [ $status -ne 2 ] || [ $missing -ne 0 ]; then
  echo "counters: FAIL the damaged unit was not refuted"
  exit 1
fi
echo "counters: PASS the damaged unit fails both reads"
