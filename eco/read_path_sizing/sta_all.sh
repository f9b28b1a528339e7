#!/bin/bash
# setup and hold at every corner and mode of both grades, on one database and its extracted parasitics
# usage: sta_all.sh FOLDER DB SPEF_DIR OUT_DIR ENDPOINTS...
set -uo pipefail
folder=$1; db=$2; spefs=$3; out=$4; shift 4
tools=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
for sdc in func_90 func shift_90 shift; do
  mode=${sdc%_90}
  for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    start=$(date +%s)
    CHECK_DB=$db CHECK_SPEF=$spefs/valemount_des_$corner.spef CHECK_CORNER=$corner CHECK_MODE=$mode \
      CHECK_SDC=constraints/$sdc.sdc CHECK_ROOT=$folder/src CHECK_OUT=$out CHECK_ENDPOINTS="$*" \
      openroad -no_init -threads 4 -exit $tools/sta_check.tcl > $out/${sdc}_$corner.log 2>&1
    rc=$?
    grep '^sta_check:' $out/${sdc}_$corner.log
    echo "sta_all: $sdc $corner rc $rc in $(( $(date +%s) - start )) s"
  done
done
