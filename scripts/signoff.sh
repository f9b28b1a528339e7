#!/usr/bin/env bash
# Full sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
results=build/flow/results/sky130hd/valemount_des/rtl
handoff=build/handoff
step_logs=build/signoff/own
source scripts/steps.sh
mkdir -p $step_logs

# flow to GDS and the hand-off views (SIGNOFF_REUSE_LAYOUT=1 judges the routed layout already in build/)
if [ -z "${SIGNOFF_REUSE_LAYOUT:-}" ]; then
  step flow make route THREADS="$threads"
fi
step handoff make handoff THREADS="$threads"

# ten worst setup and hold paths of each mode, for the run record
step paths make paths

# power at every corner on the workload and at idle, beside the sign-off command
make power-report THREADS=4 > $step_logs/power_run.log 2>&1 &
power_job=$!

# every check of the sign-off command
# (SIGNOFF_RECORD=1 renews runs/signoff.csv from this run)
step signoff signoff run signoff/valemount_des.toml --out build/signoff/valemount_des -j "$threads" ${SIGNOFF_RECORD:+--record}
step power finish_job $power_job $step_logs/power_run.log

# clock figures at every corner and mode, on the hand-off copy of the database and its SPEF
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  for mode in func shift; do
    step clock_${mode}_$corner env CLOCK_DB=$handoff/valemount_des.odb CLOCK_CORNER=$corner CLOCK_MODE=$mode \
      CLOCK_PARASITICS=$handoff/valemount_des_$corner.spef KIT_VIEWS=build/flow/kit \
      openroad -exit -no_init -threads "$threads" scripts/clock_report.tcl
  done
done

# utilization of the L and the floorplan targets on the final database
step floorplan make check-floorplan CHECK_DB=$results/6_final.odb

# slot latency with the routed path delays, from the bench's workload runs of this sign-off
step slot_latency make slot-latency BENCH_LOGS='build/signoff/valemount_des/bench/run.test=workload,seed=*.log'

# scan shift and the four-state reset check on the final netlist
step scan_shift bash scripts/scan_shift_sim.sh $results/6_final.v $results/scan_chains.json
step xcheck bash scripts/xcheck.sh $results/6_final.v

step_summary signoff
