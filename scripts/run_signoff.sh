#!/usr/bin/env bash
# Full build and sign-off
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/signoff/logs
rm -rf "$log_dir"
mkdir -p "$log_dir"

source scripts/check_steps.sh

# Drop the settings of the calling make, so that every step runs with the
# thread counts given here
unset MAKEFLAGS MFLAGS MAKELEVEL

# Note the commit and any local change
echo "== commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ]; then
  echo "== the working tree has local changes, so this run stands for no commit"
fi

# Record a step as not run, because a step that it needs did not pass
not_run() {
  local name=$1
  local reason=$2
  echo "$reason" >"$log_dir/$name.log"
  echo "notrun 0" >"$log_dir/$name.result"
  echo "== $name: FAIL, not run: $reason"
}

# Tell whether a step has passed
passed() {
  local verdict seconds
  [ -f "$log_dir/$1.result" ] || return 1
  read -r verdict seconds <"$log_dir/$1.result"
  [ "$verdict" = pass ]
}

# Run a step after the steps that it needs, or record it as not run
check_after() {
  local needs=$1
  local name=$2
  shift 2
  local step
  for step in $needs; do
    if ! passed "$step"; then
      not_run "$name" "$step did not pass"
      return
    fi
  done
  check "$name" "$@"
}

# Run sign-off on one level. Only its own SIGNOFF PASS line passes it: OPEN
# and PARTIAL exit 0 but are not signed off, and a run that ends without a
# verdict has failed.
signoff_level() {
  local output
  output=$(mktemp)
  signoff run "$@" 2>&1 | tee "$output"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep '^SIGNOFF ' "$output" | tail -n 1)
  rm -f "$output"
  echo "run_signoff: signoff exited with $status, verdict: ${verdict:-none}"
  [ "$status" -eq 0 ] && [[ $verdict == "SIGNOFF PASS"* ]]
}

# Build the bank and its views, then the top, one stage at a time so that
# a failure names its stage. The top's synthesis needs no bank
# view, so it runs even when the bank fails.
check bank_place make bank-place NUM_CORES=8
check_after bank_place bank_final make bank-final NUM_CORES=8
check_after bank_final bank_eco make bank-eco NUM_CORES=8
check_after bank_eco bank_views make bank-views NUM_CORES=8

# Sign-off of the bank needs only the bank, so it runs with 3 threads
# beside the top's flow, which takes 12; the top's sign-off waits for it,
# since its levels check reads the bank's run
check_after bank_eco scu_bank_signoff signoff_level signoff/scu_bank.toml -j 3 --out build/signoff/scu_bank &
bank_signoff_pid=$!
check top_synth make top-synth
check_after "top_synth bank_views" top_floorplan make top-floorplan
check_after top_floorplan top_place make top-place
check_after top_place top_cts make top-cts
check_after top_cts top_grt make top-grt
check_after top_grt top_route make top-route
check_after top_route top_final make top-final
check_after "top_final bank_eco" top_eco make top-eco

wait "$bank_signoff_pid"

# Sign-off of the top, after the bank's
signoff_group() {
  check_after "top_eco bank_views" scu_signoff signoff_level signoff/scu.toml -j 4 --out build/signoff/scu

  # The hand-off takes its parasitics from both sign-off runs, and goes on
  # from an open run too
  check_after "top_eco bank_views" handoff make handoff
}

# Flat timing, four single-threaded sta sessions
timing_group() {
  check_after "top_eco bank_eco" flat_timing make top-flat-timing
  check_after "top_eco bank_eco" flat_timing_fails_on_bad_input make top-flat-timing-bad
}

# Own checks of the final netlists
netlist_group() {
  check four_state make check-four-state CHECKS_OUT=build/signoff/checks
  check_after "top_eco bank_eco" four_state_gates make check-four-state-gates CHECKS_OUT=build/signoff/checks
  check_after "top_eco bank_eco" scan make check-scan CHECKS_OUT=build/signoff/checks
  check_after "top_eco bank_eco" slvt make check-slvt CHECKS_OUT=build/signoff/checks
  check_after "top_eco bank_eco" idle_power make check-idle-power CHECKS_OUT=build/signoff/checks CHECKS_THREADS=4
}

# Floorplan checks of both levels, and the checks on their bad inputs
floorplan_group() {
  check_after bank_place bank_floorplan_check make bank-check
  check_after top_final top_floorplan_check make check-top-floorplan CHECKS_OUT=build/signoff/checks
  check own_checks_fail_on_bad_inputs make check-bad-inputs CHECKS_OUT=build/signoff/checks_bad
  check_after top_place top_floorplan_check_fails_on_bad_input make check-top-floorplan-bad \
    CHECKS_OUT=build/signoff/checks_bad
}

# Run the four groups side by side, at most 4 + 4 + 4 + 2 threads
signoff_group &
signoff_pid=$!
timing_group &
timing_pid=$!
netlist_group &
netlist_pid=$!
floorplan_group &
floorplan_pid=$!
wait "$signoff_pid" "$timing_pid" "$netlist_pid" "$floorplan_pid"

summarize
