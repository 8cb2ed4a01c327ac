#!/usr/bin/env bash
# Mode constraints read back on the hand-off views

set -u
sdc=${1:?usage: sdc_check.sh SDC CORNER VIEWS_DIR LOG}
corner=${2:?usage: sdc_check.sh SDC CORNER VIEWS_DIR LOG}
views=${3:?usage: sdc_check.sh SDC CORNER VIEWS_DIR LOG}
log=${4:?usage: sdc_check.sh SDC CORNER VIEWS_DIR LOG}
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "sdc_check: FAIL, $*" | tee -a "$log"
  exit 1
}

for file in ${VIEW_LIBS:?no corner libraries (VIEW_LIBS)} "$sdc" "$views/ingoda_dfe.v" "$views/ingoda_dfe_physical.v" \
  "$views/ingoda_dfe_$corner.spef"; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$(dirname "$log")"

# Time the netlist with the constraints
VIEW_DIR=$views VIEW_CORNER=$corner VIEW_SDC=$sdc VIEW_LIBS=$VIEW_LIBS \
  timeout 1200 sta -no_init -no_splash -threads "${TOOL_THREADS:-3}" -exit "$here/sdc_check.tcl" > "$log" 2>&1
status=$?
grep -E "^sdc_check:|^worst slack" "$log"
[ "$status" -eq 0 ] && grep -q "^sdc_check: timed" "$log" || fail "the timing session did not finish (see $log)"

# Every message must name only cells that the netlist leaves out
diodes=$(grep -oE "sg13g2_(antennanp|fill_[0-9]+) +[^ ]+" "$views/ingoda_dfe_physical.v" | awk '{print $2}' | sort -u)
unexpected=$(grep -E "Warning|Error" "$log" | while read -r line; do
  known=0
  for name in $diodes; do
    case $line in *" $name:"*|*" net $name "*) known=1; break ;; esac
  done
  [ "$known" -eq 1 ] || echo "$line"
done)
if [ -n "$unexpected" ]; then
  echo "$unexpected" | head -20
  fail "$(echo "$unexpected" | wc -l) messages while reading $sdc"
fi
echo "sdc_check: PASS, $sdc read without a message" | tee -a "$log"
