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
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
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
  local log=$1 run=$2
  python3 - "$log" "$run" <<'EOF'
import sys

log, run = sys.argv[1], sys.argv[2]
probes = {}
for line in open(log):
    if line.startswith("PROBE "):
        words = line.split()
        values = dict(zip(words[2::2], words[3::2]))
        probes[words[1]] = values
need = ["port_exact", "port_reset", "bank_cover", "bank_idle", "gate_hold", "scan_transparent", "gate_share"]
missing = [name for name in need if name not in probes]
if missing:
    sys.exit(f"no PROBE line for {', '.join(missing)}")

def count(probe, key):
    try:
        return int(probes[probe][key])
    except (KeyError, ValueError):
        sys.exit(f"PROBE {probe} has no count {key}")

problems = []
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
    for key in ["resets", "mid_access", "first_accesses"]:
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
  local name=$1 log=$2 run=$3 variant=$4
  # shellcheck disable=SC2086
  timeout 900 "$out/obj_dir/sim" $run $variant +period_ns="$period" > "$log" 2>&1 || true
  if ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "gating_probes: FAIL $name: $(grep -m1 'BENCH FAIL\|%Error' "$log" || echo 'no BENCH PASS line'), see $log"
    echo fail > "$log.result"
  elif ! reason=$(check_counts "$log" "$run" 2>&1); then
    echo "gating_probes: FAIL $name: $reason, see $log"
    echo fail > "$log.result"
  else
    echo "gating_probes: pass $name"
    grep '^PROBE ' "$log" | sed 's/^/  /'
    echo pass > "$log.result"
  fi
}

# run every bench run from a zero start, then from random starts, $threads at a time
variants=("")
for seed in $seeds; do
  variants+=("+verilator+rand+reset+2 +verilator+seed+$seed")
done
logs=()
for variant in "${variants[@]}"; do
  for run in "${runs[@]}"; do
    name="$run${variant:+ $variant}"
    log=$out/$(echo "$name" | tr ' +=' '_,-').log
    rm -f "$log.result"
    logs+=("$log")
    while [[ $(jobs -rp | wc -l) -ge $threads ]]; do
      wait -n || true
    done
    run_one "$name" "$log" "$run" "$variant" &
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
echo "gating_probes: $label, $total runs in $((SECONDS - start)) s"
if [[ $failed -gt 0 ]]; then
  echo "gating_probes: FAIL $failed of $total runs"
  exit 1
fi
echo "gating_probes: PASS $total runs"
