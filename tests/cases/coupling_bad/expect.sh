#!/bin/bash
# Expected failure of the coupling check

status=$1
log=$2
expect=$3
if [ "$status" -eq 0 ]; then
  echo "expect: the coupling check passed a bad input ($log)"
  exit 1
fi
if [ ! -s "$expect" ]; then
  echo "expect: no expected failure given ($expect)"
  exit 1
fi
while IFS= read -r line; do
  if ! grep -qF -- "$line" "$log"; then
    echo "expect: the coupling check failed, but without '$line' ($log)"
    exit 1
  fi
  echo "expect: failed as it should ($(grep -m1 -F -- "$line" "$log"))"
done < "$expect"
