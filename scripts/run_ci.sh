#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
step_logs=build/ci
source scripts/steps.sh

mkdir -p build/ci

# reference model
step model python3 model/selftest.py

# Run lock, design and bench of the 90 MHz configuration (the bench at 11.111 ns) beside the 75 MHz one, which
# adds mutants and, since RTL freeze, coverage. The 90 MHz run is short and takes a quarter of the thread count
# on top of the 75 MHz run.
function_threads=$(( threads / 4 > 0 ? threads / 4 : 1 ))
signoff run signoff/valemount_des_90.toml --only lock,design,bench --out build/signoff/ci_90 -j "$function_threads" \
  > $step_logs/signoff_function_90_run.log 2>&1 &
function_job=$!
step signoff_function_75 signoff run signoff/valemount_des.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci -j "$threads"
step signoff_function_90 finish_job $function_job $step_logs/signoff_function_90_run.log

# the bench's runs again with the probes on RTL signals
step probes bash scripts/probe_runs.sh

# clock gate probes on the RTL at both core_clk periods, from a zero and from random start states
step gating_probes bash scripts/gating_probes.sh

# output port against release 1.2, and the proof seen to fail on a changed copy
step equiv bash scripts/equiv_check.sh --self-test

# core copy of hresetn at both core_clk periods
step reset_probe bash scripts/reset_probe.sh

# flow through global placement
step place make ci-place THREADS="$threads"

# floorplan and scan targets on the placed database
step floorplan make check-floorplan

# scan shift through every chain, four-state reset check
step scan_shift make scan-sim
step xcheck make xcheck

# constraints and taps before routing
step early make early THREADS="$threads"

step_summary ci
