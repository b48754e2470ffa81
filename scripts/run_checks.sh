#!/usr/bin/env bash
# Landing checks
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"

source scripts/check_steps.sh

# Function checks of the top, with the bank's RTL inside it
function_group() {
  check scu_function signoff run signoff/scu.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff_scu
  check scu_bank_function signoff run signoff/scu_bank.toml --only lock,design -j 2 --out build/ci/signoff_scu_bank
  check four_state make check-four-state CHECKS_OUT=build/ci/checks
}

# Bank flow through placement and the early sign-off of both levels
flow_group() {
  check scu_bank_place make bank-place NUM_CORES=8
  check scu_bank_early make bank-early
  check scu_bank_floorplan make bank-check
  check floorplan_check_fails_on_bad_input make bank-check-bad
  check scu_synth make top-synth NUM_CORES=4
  check scu_early make top-early
  check own_checks_fail_on_bad_inputs make check-bad-inputs CHECKS_OUT=build/ci/checks_bad
}

# Run both groups side by side
function_group &
function_pid=$!
flow_group &
flow_pid=$!
wait "$function_pid" "$flow_pid"

summarize
