#!/usr/bin/env bash
# Core copy of hresetn at both core_clk periods
set -euo pipefail
cd "$(dirname "$0")/.."

out=${RESET_PROBE_DIR:-build/tests/reset}
threads=${RESET_PROBE_THREADS:-4}
seeds=${RESET_PROBE_SEEDS:-1 2 3}
pulses=${RESET_PROBE_PULSES:-40}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
start=$SECONDS

# The self-test feeds the synchronizer from the pin again, as in release 1.2, and expects every run to fail.
self_test=0
if [[ ${1:-} == --self-test ]]; then
  self_test=1
  out=$out/self_test
elif [[ $# -gt 0 ]]; then
  echo "reset_probe: FAIL unknown argument $1 (only --self-test is known)"
  exit 1
fi

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "reset_probe: FAIL $tool not found"
    exit 1
  fi
done
for file in design.json design_90.json; do
  if [[ ! -f $file ]]; then
    echo "reset_probe: FAIL $file not found"
    exit 1
  fi
done

# read the design files and both core_clk periods
mapfile -t design < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
core_period() {
  python3 scripts/core_period.py "$1"
}
periods=("$(core_period design.json)" "$(core_period design_90.json)")
for file in "${design[@]}" tb/ahb_master.sv tests/reset/hresetn_copy_tb.sv "$cells/primitives.v" \
    "$cells/sky130_fd_sc_hd.v" "$sram"; do
  if [[ ! -f $file ]]; then
    echo "reset_probe: FAIL $file not found"
    exit 1
  fi
done
mkdir -p "$out"

# Strip the SRAM model's messages, which print at every access.
sed 's/\$display(.*);/;/' "$sram" > "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v"
sram=$out/sky130_sram_2kbyte_1rw1r_32x512_8.v

if [[ $self_test -eq 1 ]]; then
  for i in "${!design[@]}"; do
    if [[ ${design[$i]} == rtl/clock_reset.sv ]]; then
      sed 's/\.d     (hresetn_hclk_q),/.d     (hresetn),/' rtl/clock_reset.sv > "$out/clock_reset.sv"
      if cmp -s rtl/clock_reset.sv "$out/clock_reset.sv"; then
        echo "reset_probe: FAIL the self-test could not change the synchronizer input"
        exit 1
      fi
      design[$i]=$out/clock_reset.sv
    fi
  done
  echo "reset_probe: self-test, u_hresetn_in_core takes hresetn from the pin"
fi

# build the bench on the RTL
echo "reset_probe: building on the rtl, ${#design[@]} design files"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module hresetn_copy_tb \
    -DFUNCTIONAL -DUNIT_DELAY= --output-split 4000 --output-split-cfuncs 4000 --Mdir "$out/obj_dir" -o sim \
    -j "$threads" -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" \
    "${design[@]}" tb/ahb_master.sv tests/reset/hresetn_copy_tb.sv > "$out/build.log" 2>&1; then
  echo "reset_probe: FAIL build, see $out/build.log"
  exit 1
fi
echo "reset_probe: built in $((SECONDS - start)) s"

# run each period and seed, judge each log
run_one() {
  local period=$1 seed=$2 log=$3
  timeout 600 "$out/obj_dir/sim" +period_ns="$period" +seed="$seed" +pulses="$pulses" > "$log" 2>&1 || true
  if grep -q 'RESET PASS' "$log" && ! grep -q 'RESET FAIL' "$log" && grep -q '^PROBE hresetn_copy' "$log"; then
    echo "reset_probe: pass core_clk $period ns seed $seed: $(grep '^PROBE hresetn_copy' "$log" | cut -d' ' -f3-)"
    echo pass > "$log.result"
  else
    echo "reset_probe: FAIL core_clk $period ns seed $seed: $(grep -m1 'RESET FAIL\|%Error' "$log" || echo 'no RESET PASS line'), see $log"
    echo fail > "$log.result"
  fi
}

logs=()
for period in "${periods[@]}"; do
  for seed in $seeds; do
    log=$out/period_${period}_seed_$seed.log
    rm -f "$log.result"
    logs+=("$log")
    while [[ $(jobs -rp | wc -l) -ge $threads ]]; do
      wait -n || true
    done
    run_one "$period" "$seed" "$log" &
  done
done
wait
failed=0
for log in "${logs[@]}"; do
  if [[ $(cat "$log.result" 2>/dev/null) != pass ]]; then
    failed=$((failed + 1))
  fi
done
total=${#logs[@]}
echo "reset_probe: $total runs in $((SECONDS - start)) s"

if [[ $self_test -eq 1 ]]; then
  if [[ $failed -ne $total ]]; then
    echo "reset_probe: FAIL the self-test passed $((total - failed)) of $total runs"
    exit 1
  fi
  echo "reset_probe: PASS, the self-test failed all $total runs as it must"
  exit 0
fi
if [[ $failed -gt 0 ]]; then
  echo "reset_probe: FAIL $failed of $total runs"
  exit 1
fi
echo "reset_probe: PASS $total runs"
