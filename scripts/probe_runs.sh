#!/usr/bin/env bash
# Probe bench runs
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/probe
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p $out
mapfile -t rtl < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# build the probe top around the whole bench, on the RTL only
echo "probe_runs: building"
verilator --binary --timing -Wno-fatal --top-module valemount_des_probe_tb \
  -DFUNCTIONAL -DUNIT_DELAY= --Mdir $out/obj_dir -o sim -j 4 \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "${rtl[@]}" tb/*.sv > $out/build.log 2>&1 || { echo "probe_runs: FAIL build, see $out/build.log"; exit 1; }

# run each of the bench's runs with the probes
failed=0
for run in "${runs[@]}"; do
  log=$out/$(echo "$run" | tr ' +=' '_,-').log
  # shellcheck disable=SC2086
  timeout 300 $out/obj_dir/sim $run +period_ns=$period > "$log" 2>&1 || true
  if grep -q '^BENCH PASS' "$log" && grep -q '^PROBE ' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "probe_runs: pass $run: $(grep '^PROBE ' "$log" | head -1)"
  else
    echo "probe_runs: FAIL $run, see $log"
    failed=$((failed + 1))
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "probe_runs: FAIL $failed of ${#runs[@]} runs"
  exit 1
fi
echo "probe_runs: PASS ${#runs[@]} runs"
