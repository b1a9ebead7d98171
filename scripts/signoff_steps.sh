#!/usr/bin/env bash
# make signoff: both levels of both revisions to GDS, the sign-off command whole at each of the
# four configurations, and the project's own checks, each with its bad input.
#
# Layouts and own checks run side by side where their inputs allow; the sign-off command runs whole
# at one configuration at a time, in this order: uci_slice, uci_top, uci_slice_eco, uci_top_eco (a
# top reads its slice's report). SIGNOFF_RELEASE=1 (the default) gives each whole run the release
# bars (--release: every check, nothing may be open); SIGNOFF_RELEASE=0 runs them plainly.
# SIGNOFF_RECORD=1 writes each whole run's figures to runs/signoff.csv (--record).
#
# A step whose own row stands in signoff/pending (an own check that is not met, with its reason) is
# printed as open, not as a pass; any other failed or skipped step fails the target.
set -u
cd "$(dirname "$0")/.."
# each make below chooses the slice's views for the top itself once the slice is routed; a choice
# exported by a make that started before (make signoff on an empty build) would name the early ones
unset TOP_SLICE_LEF TOP_SLICE_LIB TOP_SLICE_FAST_LIB

# the top's run reads all eight slices' GDS, so it takes fewer tools at once than the slice's
jobs_slice="${SIGNOFF_JOBS_SLICE:-10}"
jobs_top="${SIGNOFF_JOBS_TOP:-5}"
run_options=()
if [ "${SIGNOFF_RELEASE:-1}" = 1 ]; then
  run_options=(--release)
fi
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  run_options+=(--record)
fi
steps=build/signoff_steps
rm -rf "$steps"
mkdir -p "$steps"
start_all=$SECONDS

# step NAME COMMAND...: runs it, logs to $steps/NAME.log, and leaves its exit status in NAME.rc
step() {
  local name=$1
  shift
  local log="$steps/$name.log" start=$SECONDS rc=0
  echo "start: $name ($(date -u +%H:%M:%S))"
  "$@" >"$log" 2>&1 || rc=$?
  echo "$rc" > "$steps/$name.rc"
  if [ "$rc" -eq 0 ]; then
    echo "pass: $name ($((SECONDS - start)) s)"
  else
    echo "FAIL: $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/  /'
  fi
  return "$rc"
}

# after NAME...: waits until each named step has ended, and fails unless all passed
after() {
  local name rc
  for name in "$@"; do
    while [ ! -f "$steps/$name.rc" ]; do
      sleep 15
    done
    rc=$(cat "$steps/$name.rc")
    [ "$rc" = 0 ] || return 1
  done
}

# needs "DEPENDENCIES" NAME COMMAND...: runs the step once its dependencies passed, else marks it skipped
needs() {
  local deps=$1 name=$2
  shift 2
  # shellcheck disable=SC2086
  if after $deps; then
    step "$name" "$@"
  else
    echo skipped > "$steps/$name.rc"
    echo "SKIP: $name (needs $deps)"
    return 1
  fi
}

whole_run() {
  local jobs=$jobs_slice
  case $1 in uci_top*) jobs=$jobs_top ;; esac
  signoff run "signoff/$1.toml" -j "$jobs" "${run_options[@]}"
}

# the slice first: every other step starts from its routed database
step slice-layout make finish views

# the top behind its global route gate, and the late change (urgent read) on the routed slice
needs slice-layout top-layout make top-gds &
needs slice-layout urgent-layout make urgent-read &
# the base top's views and GDS with the revised slice in place
needs "top-layout urgent-layout" urgent-top-views \
  make top-views-final top-views-gds TOP_VIEW_DIR=build/uci_top_urgent TOP_VIEW_SLICE=build/uci_slice_urgent &

# the sign-off command, whole, one configuration at a time; a top reads its slice's run
(
  needs slice-layout slice-signoff whole_run uci_slice
  needs "top-layout slice-signoff" top-signoff whole_run uci_top
  needs urgent-layout urgent-slice-signoff whole_run uci_slice_eco
  needs "urgent-top-views urgent-slice-signoff" urgent-top-signoff whole_run uci_top_eco
) &

# the project's own checks, each with its bad input, one at a time beside the sign-off runs
(
  needs urgent-layout urgent-count make urgent-read-check urgent-read-negative
  needs urgent-layout urgent-equivalence make urgent-read-equiv
  needs slice-layout slice-routed make check-routed check-routed-negative
  needs top-layout top-routed make check-top-routed check-top-routed-negative
  needs top-layout scan-shift make scan-sim-slice scan-sim-slice-negative scan-sim-top scan-sim-top-negative
  needs top-layout reset make reset-sim-slice reset-sim-slice-negative reset-sim-top reset-sim-top-negative
  needs top-layout top-scan-trace make top-scan-check top-scan-check-negative
  needs top-layout flat-timing make check-flat-timing check-flat-timing-negative
  needs "top-layout urgent-layout" urgent-flat-timing make check-flat-timing-urgent
  needs urgent-layout urgent-slvt make check-slvt-urgent
  needs slice-layout latency make check-latency check-latency-negative
  needs "slice-signoff top-signoff" total-ir make check-total-ir check-total-ir-negative
  needs "top-layout urgent-layout" spares make spares-slice spares-top spares-urgent spares-slice-negative spares-selftest
  needs urgent-layout urgent-gate make urgent-read-gate urgent-read-gate-negative
  needs urgent-layout frozen-list make urgent-read-frozen-list urgent-read-frozen-negative
  needs "top-layout urgent-top-views" handoff-sdc make -j3 handoff-sdc-check handoff-sdc-check-negative
  needs "urgent-slice-signoff urgent-top-signoff" urgent-total-ir make check-total-ir-urgent
) &

wait

# the tally: a failed step whose own row stands in signoff/pending is open, if the part of it that
# is met says so in its log
declare -A pending_row=([urgent-equivalence]=urgent_read_equiv_base)
declare -A met_part=([urgent-equivalence]="urgent read equivalence: PASS: the revised routed slice equals the patched RTL")
passed=0
failed=()
open=()
for rc_file in "$steps"/*.rc; do
  name=$(basename "$rc_file" .rc)
  rc=$(cat "$rc_file")
  if [ "$rc" = 0 ]; then
    passed=$((passed + 1))
  elif [ -n "${pending_row[$name]:-}" ] && grep -q "^${pending_row[$name]} " signoff/pending \
      && grep -qF "${met_part[$name]}" "$steps/$name.log"; then
    open+=("$name (pending: ${pending_row[$name]})")
  else
    failed+=("$name")
  fi
done
echo "open steps: ${open[*]:-none}"
echo "failed or skipped steps: ${failed[*]:-none}"
echo "signoff steps: $passed passed, ${#open[@]} open, ${#failed[@]} failed, in $((SECONDS - start_all)) s"
[ "${#failed[@]}" -eq 0 ]
