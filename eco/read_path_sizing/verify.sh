#!/bin/bash
# Checks of an ECO database: hand-off extraction, timing, layout comparison and the router's rule check
# usage: verify.sh FOLDER BUILD ENDPOINTS...
set -uo pipefail
folder=$1; build=$2; shift 2
tools=$(cd "$(dirname "$0")" && pwd)
db=$folder/eco_out/6_final.odb
out=$folder/handoff
mkdir -p $out $folder/logs
cd $folder/src
step() {
  local name=$1; shift
  local start=$(date +%s)
  "$@"
  local rc=$?
  echo "verify: $name rc $rc in $(( $(date +%s) - start )) s"
}

# hand-off extraction as make handoff-views runs it (database copy, then each corner)
extract() {
  HANDOFF_STEP=database HANDOFF_DB=$db HANDOFF_DIR=$out HANDOFF_PARASITICS=extract KIT_VIEWS=$folder/src/$build/flow/kit \
    openroad -exit -no_init -threads 4 -log $out/database.log scripts/handoff_views.tcl | grep -E '^(handoff_views:|Error)' || return 1
  for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    local start=$(date +%s)
    HANDOFF_STEP=corner HANDOFF_CORNER=$corner HANDOFF_DB=$db HANDOFF_DIR=$out HANDOFF_PARASITICS=extract \
      KIT_VIEWS=$folder/src/$build/flow/kit openroad -exit -no_init -threads 4 -log $out/corner_$corner.log \
      scripts/handoff_views.tcl | grep -E '^(handoff_views:|Error)' || return 1
    echo "verify: extraction $corner in $(( $(date +%s) - start )) s"
  done
}
step extraction extract
step timing $tools/sta_all.sh $folder $out/valemount_des.odb $out $folder/sta_after "$@"
step layout_dump openroad -python -exit $tools/layout_dump.py $out/valemount_des.odb $folder/dump_after.json
[ -f $folder/dump_before.json ] || step layout_dump_before openroad -python -exit $tools/layout_dump.py $folder/before/valemount_des.odb $folder/dump_before.json
step layout_compare python3 $tools/layout_compare.py $folder/dump_before.json $folder/dump_after.json
step rule_check env DRC_DB=$db DRC_OUT=$folder/eco_out/check_drc_full.rpt openroad -no_init -threads 4 -exit $tools/drc_check.tcl
[ -f $folder/before_drc.rpt ] && grep -c "violation type" $folder/before_drc.rpt | sed 's/^/verify: rule check before (full chip): /'
