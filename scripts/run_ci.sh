#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
step_logs=build/ci
source scripts/steps.sh

mkdir -p build/ci

# Take both outlines through global placement in the background, beside the function checks. The flow's
# placer keeps about two cores busy.
place_jobs=()
for outline in l compact; do
  make ci-place OUTLINE=$outline THREADS=4 > $step_logs/place_${outline}_run.log 2>&1 &
  place_jobs+=($!)
done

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

# flow through global placement, for each outline
step place_l finish_job ${place_jobs[0]} $step_logs/place_l_run.log
step place_compact finish_job ${place_jobs[1]} $step_logs/place_compact_run.log

# floorplan and scan targets on each placed database, with the outline's own windows
step floorplan_l make check-floorplan OUTLINE=l
step floorplan_compact make check-floorplan OUTLINE=compact

# each placed database against the other outline's windows, which must fail on the outline and its utilization
placed_l=build/flow/results/sky130hd/valemount_des/rtl/3_3_place_gp.odb
placed_compact=build/compact/flow/results/sky130hd/valemount_des/rtl/3_3_place_gp.odb
cross_windows() {
  local windows=$1 database=$2 report
  report=$(make --no-print-directory check-floorplan CHECK_OUTLINE=$windows CHECK_DB=$database 2>&1)
  echo "$report" | grep -E 'check_floorplan: (outline|utilization at floorplan|FAIL|PASS)'
  if echo "$report" | grep -q 'check_floorplan: outline: FAIL' && \
     echo "$report" | grep -q 'check_floorplan: utilization at floorplan: FAIL'; then
    echo "floorplan_windows: $database fails the windows of the outline '$windows', as it must"
  else
    echo "floorplan_windows: FAIL $database was not refused by the windows of the outline '$windows'"
    return 1
  fi
}
step floorplan_windows bash -c "$(declare -f cross_windows); cross_windows l $placed_compact && cross_windows compact $placed_l"

# scan shift through every chain of each outline, four-state reset check on the synthesized netlist
step scan_shift_l make scan-sim OUTLINE=l
step scan_shift_compact make scan-sim OUTLINE=compact
step xcheck make xcheck

# constraints and taps before routing, for each outline
step early_l make early OUTLINE=l THREADS="$threads"
step early_compact make early OUTLINE=compact THREADS="$threads"

step_summary ci
