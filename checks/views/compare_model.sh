#!/usr/bin/env bash
# Timing model against the block

set -u
usage="usage: compare_model.sh MODE CORNER MODEL_LIB VIEWS_DIR WORK_DIR"
mode=${1:?$usage}
corner=${2:?$usage}
model=${3:?$usage}
views=${4:?$usage}
work=${5:?$usage}
here=$(cd "$(dirname "$0")" && pwd)
threads=${TOOL_THREADS:-3}
start=$SECONDS

fail() {
  echo "compare_model: FAIL, $*"
  exit 1
}

# Check the inputs
if [ -z "${VIEW_LIBS:-}" ]; then
  fail "no corner libraries (VIEW_LIBS)"
fi
for file in $VIEW_LIBS "$model" "$views/ingoda_dfe.v" "$views/ingoda_dfe_physical.v" "$views/ingoda_dfe_$corner.spef" \
  "$here/port_timing_$mode.sdc"; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$work"
rm -f "$work"/block.* "$work"/model.* "$work"/summary.tsv

# Time the block from its netlist and parasitics
echo "compare_model: block in the $mode mode at the $corner corner from $views"
VIEW_SIDE=block VIEW_MODE=$mode VIEW_CORNER=$corner VIEW_DIR=$views VIEW_OUTPUT=$work/block.tsv VIEW_LIBS=$VIEW_LIBS \
  timeout 1200 sta -no_init -no_splash -threads "$threads" -exit "$here/port_timing.tcl" > "$work/block.log" 2>&1
status=$?
tail -1 "$work/block.log"
[ "$status" -eq 0 ] || fail "the block's timing session ended with status $status (see $work/block.log)"

# Time the model in a top of its own
echo "compare_model: model $model"
VIEW_SIDE=model VIEW_MODE=$mode VIEW_CORNER=$corner VIEW_DIR=$views VIEW_OUTPUT=$work/model.tsv VIEW_MODEL=$model \
  VIEW_LIBS="${VIEW_LIBS%% *}" \
  timeout 600 sta -no_init -no_splash -threads 1 -exit "$here/port_timing.tcl" > "$work/model.log" 2>&1
status=$?
tail -1 "$work/model.log"
[ "$status" -eq 0 ] || fail "the model's timing session ended with status $status (see $work/model.log)"

# Compare port by port
python3 -B "$here/compare_model.py" --mode "$mode" --corner "$corner" --work "$work" --physical "$views/ingoda_dfe_physical.v" \
  --tolerance "${VIEW_TOLERANCE:-0.05}"
status=$?
echo "compare_model: $((SECONDS - start)) s"
exit $status
