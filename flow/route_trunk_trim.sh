#!/bin/bash
# Routed trunk trim of the L outline: measure each region's latest sink on the routed database, take padding off the
# late regions and cut their wire branches (flow/route_trunk_trim.py), measure again. Each step is a session of its
# own: extracted in the session that edits, the wires had stopped the detailed router (DRT-1010, trial rt-31c).
# Usage: route_trunk_trim.sh ROUTED_DB SDC OUT_DB RESULTS_DIR LOG_DIR LIB...
set -euo pipefail
base=$1 sdc=$2 out=$3 results=$4 logs=$5
shift 5
libs="$*"
threads=${THREADS:-8}
openroad=${OPENROAD_EXE:-openroad}
here=$(cd "$(dirname "$0")" && pwd)
fail() { echo "route_trunk_trim: FAIL $*"; exit 1; }
mkdir -p "$results" "$logs"
rm -f "$out"

measure() { # database log
  rm -f "$2"
  TRIM_DB=$1 TRIM_SDC=$sdc TRIM_LIBS="$libs" TRIM_SPEF=$results/5_2_trim.spef \
    "$openroad" -exit -no_init -threads "$threads" -log "$2" "$here/route_trunk_latest.tcl" > /dev/null 2>&1 || true
  grep '^route_trunk_trim:' "$2" || true
  grep -q '^route_trunk_trim: routed, median region' "$2" || fail "no routed latency measured on $1 (see $2)"
}

echo "route_trunk_trim: measuring $base"
measure "$base" "$logs/5_2_trim_measure.log"

rm -f "$logs/5_2_trim_edit.log"
TRIM_DB=$base TRIM_MEASURE=$logs/5_2_trim_measure.log TRIM_OUT=$out \
  "$openroad" -python -exit "$here/route_trunk_trim.py" > "$logs/5_2_trim_edit.log" 2>&1 || true
grep '^route_trunk_trim:' "$logs/5_2_trim_edit.log" || true
grep -q '^route_trunk_trim: wrote ' "$logs/5_2_trim_edit.log" && test -f "$out" \
  || { rm -f "$out"; fail "no trimmed database (see $logs/5_2_trim_edit.log)"; }

echo "route_trunk_trim: measuring $out"
measure "$out" "$logs/5_2_trim_check.log"
