#!/usr/bin/env bash
# Slicer threshold bench against RTL whose 16-QAM slicer gives -15 at z = -320
#
# The bench runs first on the project's RTL, where it must pass, so that a failure on the faulty copy
# comes from the chips that the block puts out and not from the build.

set -u
work=${1:?usage: run.sh WORK_DIR}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
missed=0

if ! bash "$root/tests/bench/run.sh" "$root" "$work/good" +pn_offset=37; then
  echo "slicer_bad: FAIL, the bench does not pass on the project's RTL"
  exit 1
fi

# Copy the project and put the fault into the I part's negative threshold
rm -rf "$work/copy"
mkdir -p "$work/copy"
cp -r "$root/rtl" "$root/model" "$root/tb" "$root/tests" "$work/copy/"
if ! patch -s -p1 -d "$work/copy" < "$here/qam_negative_threshold.patch"; then
  echo "slicer_bad: FAIL, the patch does not apply to the RTL"
  exit 1
fi
echo "slicer_bad: the I part of a 16-QAM decision is -15 at z = -320 in $work/copy/rtl/despread_slice.sv"

# Run the bench, which must fail
bash "$root/tests/bench/run.sh" "$work/copy" "$work/bad" +pn_offset=37 > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ "$status" -eq 0 ]; then
  echo "slicer_bad: FAIL, the bench passed RTL whose slicer gives -15 at z = -320"
  exit 1
fi

# Look for each expected line
while read -r pattern; do
  if grep -Eq "$pattern" "$work/check.log"; then
    echo "slicer_bad: printed /$pattern/"
  else
    echo "slicer_bad: did not print /$pattern/"
    missed=$((missed + 1))
  fi
done < "$here/expected.txt"

if [ "$missed" -ne 0 ]; then
  echo "slicer_bad: FAIL, $missed expectations missed"
  exit 1
fi
echo "slicer_bad: PASS, the bench failed at the chip outputs on the faulty slicer"
