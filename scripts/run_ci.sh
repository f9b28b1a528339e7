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

# lock, design and bench, with mutants and, since RTL freeze, coverage
step signoff_function signoff run signoff/valemount_des.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci -j "$threads"

# the bench's runs again with the probes on RTL signals
step probes bash scripts/probe_runs.sh

# clock gate probes on the RTL, from a zero and from random start states
step gating_probes bash scripts/gating_probes.sh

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
