#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

threads=${TOOL_THREADS:-12}
passed=0
failed=0
failures=()

# Run one check and count it
step() {
  local name=$1
  shift
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Specification lock, design, bench, coverage and mutants
step function signoff run signoff/ingoda_dfe.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_function -j "$threads"

# The slicer threshold bench, which the function step runs, must fail on a slicer that gives -15 at z = -320
step slicer_bad make check-slicer-bad TOOL_THREADS="$threads"

# Synthesis through placement, with the endpoint, constraint, macro and supply checks and the floorplan check
step flow make ci-flow TOOL_THREADS="$threads"

# The endpoint check must fail where inputs reach registers untimed
step endpoints_bad make check-endpoints-bad TOOL_THREADS="$threads"

# The floorplan check must fail on a damaged layout
step floorplan_bad make check-floorplan-bad TOOL_THREADS="$threads"

# Scan shift through every chain, and its failure on damaged netlists
step scan make check-scan TOOL_THREADS="$threads"
step scan_bad make check-scan-bad TOOL_THREADS="$threads"

# No unknown output after reset, and the check's failure on a lost reset
step reset_x make check-reset-x TOOL_THREADS="$threads"
step reset_x_bad make check-reset-x-bad TOOL_THREADS="$threads"

# Only its own domain's reset clears a register or the data it captures: the check names the held word on
# the frozen RTL, passes the release's change and fails on a foreign clear and a cleared held word bit
step reset_domains_frozen make check-reset-domains-frozen TOOL_THREADS="$threads"
step reset_domains_change make check-reset-domains-change TOOL_THREADS="$threads"
step reset_domains_bad make check-reset-domains-bad TOOL_THREADS="$threads"

# The tie net check must fail on a buffered tie net and an overloaded tie cell
step ties_bad make check-ties-bad TOOL_THREADS="$threads"

# The spare check must fail on moved, resized, turned, rewired, removed and added spares
step spares_bad make check-spares-bad TOOL_THREADS="$threads"

# The hold margin check must fail on an endpoint that met its margin and misses hold after extraction,
# and on memory pins whose uncertainty replaced the clock's
step hold_margins_bad make check-hold-margins-bad

# The clock baseline's power split must fail on a table it can't account for
step clock_baseline_bad make clock-baseline-bad

# Placed netlist against the RTL
step equivalence make equivalence-place TOOL_THREADS="$threads"

# The equivalence check must fail on a netlist with one clock gate's enable inverted
# Its search is pinned to four threads, where it ends in about two minutes; at twelve it ran past a quarter hour.
step equivalence_bad make equivalence-synth-bad TOOL_THREADS=4

# Constraints on the placed layout in every mode and corner
step early signoff run signoff/ingoda_dfe.toml --early build/ingoda_dfe/place.def \
  --out build/signoff/ci_early -j "$threads"

if [ "$failed" -gt 0 ]; then
  echo "ci: failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
