#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
jobs="${CI_JOBS:-8}"

step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  mkdir -p build/ci
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass: $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL: $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/  /'
  fi
}

# a verdict line of the sign-off command must be present
verdict() {
  local out=$1
  shift
  signoff run "$@" -j "$jobs" --out "$out" || return 1
  grep -q '"verdict"' "$out/report.json"
}

step slice-function verdict build/ci/slice-function signoff/uci_slice.toml --only lock,design,bench,coverage,mutants
step top-function verdict build/ci/top-function signoff/uci_top.toml --only lock,design,bench,coverage
step slice-flow make ci-flow
step slice-spares make spares-slice-placed
step slice-equivalence make equiv-slice
step slice-scan-shift make scan-sim-slice scan-sim-slice-negative CHECK_SIM_SLICE_NETLIST=build/uci_slice/place.v
step slice-reset make reset-sim-slice reset-sim-slice-negative CHECK_SIM_SLICE_NETLIST=build/uci_slice/place.v
step latency make check-latency check-latency-negative
step urgent-read make -j2 urgent-bench urgent-mutants
step slice-early verdict build/ci/slice-early signoff/uci_slice.toml --early build/uci_slice/place.def
step top-synthesis make top-synth
step top-early verdict build/ci/top-early signoff/uci_top.toml --early build/uci_top/1_synth.v
step floorplan-check-rejects-bad make check-floorplan-negative

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
