#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
jobs="${SIGNOFF_JOBS:-4}"

step() {
  local name=$1
  shift
  local log="build/signoff_steps/$name.log"
  mkdir -p build/signoff_steps
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass: $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL: $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/  /'
  fi
}

# layouts, the top behind its global route gate
step slice-layout make finish views
step top-layout make top-gds

# the late change (urgent read) on the routed slice, and the base top's views and GDS with the
# revised slice in place
step urgent-layout make urgent-read
step urgent-top-views make top-views-final top-views-gds TOP_VIEW_DIR=build/uci_top_urgent TOP_VIEW_SLICE=build/uci_slice_urgent

# the sign-off command, whole, at both levels of both revisions; a top reads its slice's run
step slice-signoff signoff run signoff/uci_slice.toml -j "$jobs"
step top-signoff signoff run signoff/uci_top.toml -j "$jobs"
step urgent-slice-signoff signoff run signoff/uci_slice_eco.toml -j "$jobs"
step urgent-top-signoff signoff run signoff/uci_top_eco.toml -j "$jobs"

# the late change's own checks: its count of changed cells with a bad input, and equivalence to
# the patched RTL and against the base RTL
step urgent-count make urgent-read-check urgent-read-negative
step urgent-equivalence make urgent-read-equiv

# the project's own checks, each with its bad input
step slice-routed make check-routed check-routed-negative
step top-routed make check-top-routed check-top-routed-negative
step scan-shift make scan-sim-slice scan-sim-slice-negative scan-sim-top scan-sim-top-negative
step reset make reset-sim-slice reset-sim-slice-negative reset-sim-top reset-sim-top-negative
step top-scan-trace make top-scan-check top-scan-check-negative
# the negative case goes first, because flat_timing.tcl deletes flat_timing.rpt before it reads the
# figures; the bad input then leaves flat_cut.log and the good run's flat_timing.rpt stays
step flat-timing make top-flat-timing-negative top-flat-timing
step total-ir make check-total-ir check-total-ir-negative
step latency make check-latency check-latency-negative

echo "failed steps: ${failures[*]:-none}"
echo "signoff steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
