#!/usr/bin/env bash
# Full sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."

# The outline (l or compact) picks the build folder, the configurations and the floorplan windows.
threads=${THREADS:-8}
outline=${OUTLINE:-l}
case $outline in
  l) build=build; outline_suffix="" ;;
  compact) build=build/compact; outline_suffix=_compact ;;
  *) echo "signoff: unknown outline '$outline'"; exit 2 ;;
esac
export OUTLINE=$outline
results=$build/flow/results/sky130hd/valemount_des/rtl
handoff=$build/handoff
step_logs=$build/signoff/own
source scripts/steps.sh
mkdir -p $step_logs
echo "signoff: outline $outline, build folder $build"

# Both speed grades are judged on the one layout, each with its own configuration, constraints and bench
# period. The 75 MHz grade's files have no suffix.
grades=(75 90)
suffix() {
  [ "$1" = 75 ] || echo "_$1"
}

# flow to GDS and the hand-off views of both grades (SIGNOFF_REUSE_LAYOUT=1 judges the routed layout already in
# the build folder)
if [ -z "${SIGNOFF_REUSE_LAYOUT:-}" ]; then
  step flow make route THREADS="$threads"
fi
step handoff make handoff THREADS="$threads"

# ten worst setup and hold paths of each mode, for the run record
for grade in "${grades[@]}"; do
  step paths_$grade make paths GRADE=$grade
done

# Every check of the sign-off command, both configurations side by side (SIGNOFF_RECORD=1 renews their rows of
# runs/signoff.csv), then each grade's power report.
names=()
for grade in "${grades[@]}"; do
  names+=(valemount_des$outline_suffix$(suffix $grade))
done
signoff run signoff/${names[1]}.toml --out $build/signoff/${names[1]} -j "$threads" ${SIGNOFF_RECORD:+--record} \
  > $step_logs/signoff_${grades[1]}_run.log 2>&1 &
signoff_job=$!
step signoff_${grades[0]} signoff run signoff/${names[0]}.toml --out $build/signoff/${names[0]} -j "$threads" ${SIGNOFF_RECORD:+--record}
step signoff_${grades[1]} finish_job $signoff_job $step_logs/signoff_${grades[1]}_run.log

# The two runs write runs/signoff.csv on their own, so look that each left its rows.
if [ -n "${SIGNOFF_RECORD:-}" ]; then
  step record_rows bash -c 'for name in "$@"; do rows=$(grep -c "^$name," runs/signoff.csv); \
    echo "record_rows: $name: $rows rows"; [ "$rows" -gt 0 ] || exit 1; done' record_rows "${names[@]}"
fi
make power-report GRADE=${grades[1]} THREADS=4 > $step_logs/power_${grades[1]}_run.log 2>&1 &
power_job=$!
step power_${grades[0]} make power-report GRADE=${grades[0]} THREADS=4
step power_${grades[1]} finish_job $power_job $step_logs/power_${grades[1]}_run.log

# Compare the layout files (GDS and database) that the two reports name, by their sha256, since both grades
# must be judged on the one layout.
step same_layout python3 - $build/signoff/${names[0]}/report.json $build/signoff/${names[1]}/report.json <<'EOF_PY'
import json
import sys

layouts = {}
for report in sys.argv[1:]:
    try:
        inputs = json.load(open(report))["inputs"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"same_layout: FAIL cannot read the inputs of {report} ({error})")
    layouts[report] = {path: digest for path, digest in inputs.items() if path.endswith((".gds", ".odb"))}
    print(f"same_layout: {report}: " + ", ".join(f"{path} {digest[:16]}" for path, digest in sorted(layouts[report].items())))
    if not any(path.endswith(".gds") for path in layouts[report]):
        sys.exit(f"same_layout: FAIL {report} names no GDS")
first, *others = layouts.values()
if any(layout != first for layout in others):
    sys.exit("same_layout: FAIL the reports name different layout files")
print(f"same_layout: PASS {len(layouts)} reports name the same GDS and database")
EOF_PY

# Take the clock figures at every corner and mode, on the hand-off copy of the database and its SPEF. They do
# not depend on the core_clk period, so the constraints of the grade that the flow closes (90 MHz) serve both.
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  for mode in func shift; do
    step clock_${mode}_$corner env CLOCK_DB=$handoff/valemount_des.odb CLOCK_CORNER=$corner CLOCK_MODE=$mode \
      CLOCK_SDC=constraints/${mode}_90.sdc CLOCK_PARASITICS=$handoff/valemount_des_$corner.spef KIT_VIEWS=$build/flow/kit \
      openroad -exit -no_init -threads "$threads" scripts/clock_report.tcl
  done
done

# utilization of the outline and the floorplan targets on the final database
step floorplan make check-floorplan CHECK_DB=$results/6_final.odb

# slot latency with the routed path delays, from the bench's workload runs of each grade's sign-off run
for grade in "${grades[@]}"; do
  name=valemount_des$outline_suffix$(suffix $grade)
  step slot_latency_$grade make slot-latency GRADE=$grade BENCH_LOGS="$build/signoff/$name/bench/run.test=workload,seed=*.log"
done

# scan shift and the four-state reset check on the final netlist
step scan_shift env SCAN_SIM_DIR=$build/scan/sim bash scripts/scan_shift_sim.sh $results/6_final.v $results/scan_chains.json
step xcheck env XCHECK_DIR=$build/xcheck bash scripts/xcheck.sh $results/6_final.v

step_summary signoff
