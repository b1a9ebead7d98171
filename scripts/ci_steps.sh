#!/usr/bin/env bash
set -u
self=$(realpath "$0")
cd "$(dirname "$self")/.."

jobs="${CI_JOBS:-8}"
mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name=$1
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo pass > "build/ci/$name.result"
    echo "pass: $name ($((SECONDS - start)) s)"
  else
    echo fail > "build/ci/$name.result"
    echo "FAIL: $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/  /'
  fi
}

# a verdict line of the sign-off command must be present
verdict() {
  local out=$1
  shift
  signoff run "$@" --out "$out" || return 1
  grep -q '"verdict"' "$out/report.json"
}

# five independent groups run side by side, each in its own order, because the testbench's
# compile in each simulating check is single-threaded and long
slice_function() {
  step slice-function verdict build/ci/slice-function signoff/uci_slice.toml -j 4 --only lock,design,bench,coverage
}

# the mutants build their own testbench on the mutated netlist, so they run beside the bench
slice_mutants() {
  step slice-mutants verdict build/ci/slice-mutants signoff/uci_slice.toml -j "$jobs" --only mutants
}

top_function() {
  step top-function verdict build/ci/top-function signoff/uci_top.toml -j 4 --only lock,design,bench,coverage
}

slice_flow() {
  step slice-flow make ci-flow
  step slice-spares make spares-slice-placed
  step slice-equivalence make equiv-slice
  step slice-scan-shift make scan-sim-slice scan-sim-slice-negative CHECK_SIM_SLICE_NETLIST=build/uci_slice/place.v
  step slice-reset make reset-sim-slice reset-sim-slice-negative CHECK_SIM_SLICE_NETLIST=build/uci_slice/place.v
  step slice-early verdict build/ci/slice-early signoff/uci_slice.toml -j 2 --early build/uci_slice/place.def
  step floorplan-check-rejects-bad make check-floorplan-negative
}

other_checks() {
  step latency make check-latency check-latency-negative
  step urgent-read make -j2 urgent-bench urgent-mutants
  step top-synthesis make top-synth
  step top-early verdict build/ci/top-early signoff/uci_top.toml -j 2 --early build/uci_top/1_synth.v
}

slice_function &
slice_mutants &
top_function &
slice_flow &
other_checks &
wait

expected=$(grep -c '^  step ' "$self")
passed=$(grep -l '^pass$' build/ci/*.result 2>/dev/null | wc -l)
failures=$(grep -L '^pass$' build/ci/*.result 2>/dev/null | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')
ran=$(ls build/ci/*.result 2>/dev/null | wc -l)
failed=$((expected - passed))
echo "failed steps: ${failures:-none}$([ "$ran" -ne "$expected" ] && echo " (only $ran of $expected steps reported)")"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
