#!/usr/bin/env bash
# Build the slicer threshold bench on a project copy's RTL and run it once for each argument
#
# usage: run.sh SOURCE WORK_DIR PLUSARGS...
# SOURCE is a project root (rtl/files.f, model/, tb/, tests/bench/). Each run ends BENCH PASS or the
# script fails; the core clock's period is added as sign-off adds it.

set -u
source=${1:?usage: run.sh SOURCE WORK_DIR PLUSARGS...}
work=${2:?usage: run.sh SOURCE WORK_DIR PLUSARGS...}
shift 2
[ "$#" -gt 0 ] || { echo "slicer_bench: FAIL, no run given"; exit 1; }
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
threads=${TOOL_THREADS:-4}

fail() {
  echo "slicer_bench: FAIL, $*"
  exit 1
}

command -v verilator > /dev/null || fail "no verilator"
root=$(cd "$source" && pwd) || fail "no folder $source"
[ -s "$root/rtl/files.f" ] || fail "no file list $root/rtl/files.f"
mkdir -p "$work"
work=$(cd "$work" && pwd)
list=$work/files.f

# The design, the kit's memory and cell models, the model and the bench
sed -e '/^\s*$/d' -e "s|^|$root/|" "$root/rtl/files.f" > "$list"
cat >> "$list" <<LIST
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$root/model/ingoda_dfe_model.sv
$root/tb/ingoda_dfe_tb_pkg.sv
$root/tests/bench/ingoda_dfe_slicer_tb.sv
LIST

rm -rf "$work/obj_dir"
if ! (cd "$work" && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ingoda_dfe_slicer_tb \
      -f "$list" -j "$threads" -o sim > build.log 2>&1); then
  grep -m 5 '%Error' "$work/build.log"
  fail "the bench does not build, see $work/build.log"
fi

failed=0
for args in "$@"; do
  name=$(echo "$args" | tr -d '+' | tr ' =' ',_')
  # shellcheck disable=SC2086
  timeout 120 "$work/obj_dir/sim" $args +period_ns=7.518 > "$work/$name.log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$work/$name.log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/$name.log"; then
    echo "slicer_bench: $args: pass, $(grep -E 'chips compared,' "$work/$name.log" | sed 's/^ *[0-9]* //')"
  else
    echo "slicer_bench: $args: FAIL (exit $status), see $work/$name.log"
    grep -m 5 'ERROR' "$work/$name.log"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ] || fail "$failed of $# runs failed"
echo "slicer_bench: PASS, $# runs"
