#!/usr/bin/env bash
# Clock gate probe runs
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
threads=${GATING_THREADS:-4}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
start=$SECONDS

# pick the design: the RTL, or a hierarchical netlist with unit flop delays
if [[ -n $netlist ]]; then
  label=netlist
  design=("$netlist")
  defines=(-DFUNCTIONAL "-DUNIT_DELAY=#1" -DGATING_NETLIST)
  seeds=${GATING_SEEDS:-1}
  optimize=${GATING_OPTIMIZE:--O1}
else
  label=rtl
  mapfile -t design < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
  defines=(-DFUNCTIONAL -DUNIT_DELAY=)
  seeds=${GATING_SEEDS:-1 2 3}
  # Verilator's -Os spends four minutes on one file of the RTL model, and -O0 builds it in half a minute.
  optimize=${GATING_OPTIMIZE:--O0}
fi
out=${GATING_DIR:-build/gating/$label}
mapfile -t bench < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")

# take the core_clk period of each speed grade's design file
core_period() {
  python3 scripts/core_period.py "$1"
}
if [[ -n ${GATING_PERIODS:-} ]]; then
  read -r -a periods <<< "$GATING_PERIODS"
else
  for file in design.json design_90.json; do
    if [[ ! -f $file ]]; then
      echo "gating_probes: FAIL $file not found"
      exit 1
    fi
  done
  periods=("$(core_period design.json)" "$(core_period design_90.json)")
fi
for file in "${design[@]}" "${bench[@]}" tests/gating/gating_probe_tb.sv "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  if [[ ! -f $file ]]; then
    echo "gating_probes: FAIL $file not found"
    exit 1
  fi
done
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "gating_probes: FAIL design.json lists no bench runs"
  exit 1
fi
mkdir -p "$out"

# Strip the SRAM model's messages, which print at every access.
sed 's/\$display(.*);/;/' "$sram" > "$out/sky130_sram_2kbyte_1rw1r_32x512_8.v"
sram=$out/sky130_sram_2kbyte_1rw1r_32x512_8.v

# build the probe top around the locked bench
echo "gating_probes: building on the $label${netlist:+ $netlist}, ${#design[@]} design files"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module gating_probe_tb \
    "${defines[@]}" --output-split 4000 --output-split-cfuncs 4000 --Mdir "$out/obj_dir" -o sim -j "$threads" \
    -MAKEFLAGS OPT_FAST="$optimize" -MAKEFLAGS OPT_SLOW="$optimize" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" \
    "${design[@]}" "${bench[@]}" tests/gating/gating_probe_tb.sv > "$out/build.log" 2>&1; then
  echo "gating_probes: FAIL build, see $out/build.log"
  exit 1
fi
echo "gating_probes: built in $((SECONDS - start)) s"

# The checks that must have seen something in every run, and in the runs that reset or shift.
check_counts() {
  local log=$1 run=$2 period=$3 mid_rule=$4
  python3 - "$log" "$run" "$period" "$mid_rule" <<'EOF'
import sys

log, run, period, mid_rule = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
probes = {}
for line in open(log):
    if line.startswith("PROBE "):
        words = line.split()
        values = dict(zip(words[2::2], words[3::2]))
        probes[words[1]] = values
need = ["clock", "port_exact", "port_reset", "bank_cover", "bank_idle", "gate_hold", "scan_transparent", "gate_share"]
missing = [name for name in need if name not in probes]
if missing:
    sys.exit(f"no PROBE line for {', '.join(missing)}")

def count(probe, key):
    try:
        return int(probes[probe][key])
    except (KeyError, ValueError):
        sys.exit(f"PROBE {probe} has no count {key}")

problems = []
try:
    applied = float(probes["clock"]["core_clk_ns"])
except (KeyError, ValueError):
    sys.exit("PROBE clock has no core_clk_ns")
if abs(applied - period) > 0.0005:
    problems.append(f"core_clk ran at {applied} ns, not {period} ns")
for probe, key in [("port_exact", "mismatches"), ("port_exact", "stray"), ("bank_cover", "lost"),
                   ("bank_cover", "pointer_errors"), ("bank_idle", "unprompted"), ("gate_hold", "misses"),
                   ("gate_hold", "stray")]:
    if count(probe, key) != 0:
        problems.append(f"{probe} {key} {count(probe, key)}")
if count("port_exact", "selected") == 0 or count("port_exact", "pulses") == 0:
    problems.append("port_exact saw no port access")
if count("bank_cover", "writes") == 0:
    problems.append("bank_cover saw no buffer write")
if count("gate_hold", "held_edges") == 0:
    problems.append("gate_hold saw no edge in reset")
if "reset_" in run:
    keys = ["resets", "mid_access", "first_accesses"] if mid_rule == "run" else ["resets", "first_accesses"]
    for key in keys:
        if count("port_reset", key) == 0:
            problems.append(f"port_reset {key} 0 in a reset run")
    if count("bank_cover", "first_writes") == 0:
        problems.append("bank_cover first_writes 0 in a reset run")
if "scan_capture" in run:
    if count("scan_transparent", "windows") == 0 or count("scan_transparent", "forced") == 0:
        problems.append("scan_transparent saw no gate held open by scan_en alone")
if problems:
    sys.exit("; ".join(problems))
EOF
}

# run one bench run and judge its log
run_one() {
  local name=$1 log=$2 run=$3 variant=$4 period=$5 mid_rule=$6
  # shellcheck disable=SC2086
  timeout 900 "$out/obj_dir/sim" $run $variant +period_ns="$period" > "$log" 2>&1 || true
  if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "gating_probes: FAIL $name: $(grep -m1 'BENCH FAIL\|%Error' "$log" || echo 'no BENCH PASS line'), see $log"
    echo fail > "$log.result"
  elif ! reason=$(check_counts "$log" "$run" "$period" "$mid_rule" 2>&1); then
    echo "gating_probes: FAIL $name: $reason, see $log"
    echo fail > "$log.result"
  else
    echo "gating_probes: pass $name"
    grep '^PROBE ' "$log" | sed 's/^/  /'
    echo pass > "$log.result"
  fi
}

# run every bench run at each core_clk period, from a zero start and then from random starts, $threads at a time
variants=("")
for seed in $seeds; do
  variants+=("+verilator+rand+reset+2 +verilator+seed+$seed")
done
echo "gating_probes: core_clk at ${periods[*]} ns, ${#runs[@]} runs from ${#variants[@]} start states at each"
logs=()
log_runs=()
log_groups=()
for index in "${!periods[@]}"; do
  period=${periods[$index]}
  # Every reset run of the 75 MHz grade must reset in mid-access. At 11.111 ns the reset_alone run
  # (seed 6) has no reset in an access cycle, so from the second period on the rule holds over the reset runs
  # of a period and start state together (below).
  mid_rule=$([[ $index -eq 0 ]] && echo run || echo group)
  for variant in "${variants[@]}"; do
    for run in "${runs[@]}"; do
      name="$run${variant:+ $variant} +period_ns=$period"
      log=$out/$(echo "$name" | tr ' +=' '_,-').log
      rm -f "$log.result"
      logs+=("$log")
      log_runs+=("$run")
      log_groups+=("$period ns${variant:+ $variant}")
      while [[ $(jobs -rp | wc -l) -ge $threads ]]; do
        wait -n || true
      done
      run_one "$name" "$log" "$run" "$variant" "$period" "$mid_rule" &
    done
  done
done
wait
total=${#logs[@]}
failed=0
for log in "${logs[@]}"; do
  if [[ $(cat "$log.result" 2>/dev/null) != pass ]]; then
    failed=$((failed + 1))
  fi
done

# A reset that meets a port access is judged over the reset runs of one period and start state together,
# because at 11.111 ns no reset of reset_alone falls in an access cycle.
groups=()
uncovered=0
declare -A mid_access
for i in "${!logs[@]}"; do
  if [[ ${log_runs[$i]} != *reset_* ]]; then
    continue
  fi
  group=${log_groups[$i]}
  if [[ -z ${mid_access[$group]+set} ]]; then
    groups+=("$group")
    mid_access[$group]=0
  fi
  count=$(sed -n 's/^PROBE port_reset .* mid_access \([0-9]*\) .*/\1/p' "${logs[$i]}")
  mid_access[$group]=$((mid_access[$group] + ${count:-0}))
done
for group in "${groups[@]}"; do
  if [[ ${mid_access[$group]} -eq 0 ]]; then
    echo "gating_probes: FAIL no reset met a port access in the reset runs at $group"
    uncovered=$((uncovered + 1))
  else
    echo "gating_probes: ${mid_access[$group]} resets in mid-access in the reset runs at $group"
  fi
done
echo "gating_probes: $label, $total runs at ${#periods[@]} core_clk periods in $((SECONDS - start)) s"
if [[ $failed -gt 0 || $uncovered -gt 0 ]]; then
  echo "gating_probes: FAIL $failed of $total runs, $uncovered of ${#groups[@]} groups of reset runs without a reset in mid-access"
  exit 1
fi
echo "gating_probes: PASS $total runs"
