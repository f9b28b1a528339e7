#!/bin/bash
# run the read path sizing ECO on one outline's routed database, step by step, with the time of each step
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
build=$1
cd "$here/src"
export ECO_IN=$here/before/valemount_des.odb ECO_OUT=$here/eco_out/6_final.odb ECO_DIR=$here/eco_out/steps \
  ECO_SPEF_SLOW=$here/before/valemount_des_ss_100C_1v60.spef ECO_SPEF_FAST=$here/before/valemount_des_ff_n40C_1v95.spef \
  ECO_SDC=constraints/func_90.sdc KIT_VIEWS=$here/src/$build/flow/kit
mkdir -p $here/eco_out/steps
run() {
  local step=$1 name=$2
  shift 2
  local start=$(date +%s)
  env ECO_STEP=$step "$@" /usr/bin/time -f "%e s wall, %M KB peak" -o $here/logs/eco_$name.time \
    openroad -no_init -exit -threads 4 -log $here/logs/eco_$name.log eco/read_path_sizing.tcl > $here/logs/eco_$name.out 2>&1 || { tail -3 $here/logs/eco_$name.out; false; }
  local rc=$?
  grep '^eco:' $here/logs/eco_$name.log
  echo "run_eco: $name took $(( $(date +%s) - start )) s ($(cat $here/logs/eco_$name.time))"
  return $rc
}
[ -n "${SKIP_SIZE:-}" ] || run size size
[ -n "${SKIP_SIZE:-}" ] || run access access
run route route
run check check_before ECO_CHECK_DB=$ECO_IN
run check check_after ECO_CHECK_DB=$ECO_OUT
