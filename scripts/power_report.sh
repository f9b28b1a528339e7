#!/usr/bin/env bash
# Power report
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${POWER_NETLIST:-build/flow/results/sky130hd/valemount_des/rtl/6_final.v}
database=${POWER_DB:-build/handoff/valemount_des.odb}
spef_dir=${POWER_SPEF_DIR:-build/handoff}
out=${POWER_OUT:-build/power}
design=${POWER_DESIGN:-design.json}
sdc=${POWER_SDC:-constraints/func.sdc}
threads=${POWER_THREADS:-4}
corners=(ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
kit=${KIT_VIEWS:-build/flow/kit}
start=$SECONDS

fail() {
  echo "power_report: FAIL $*"
  exit 1
}

# check the inputs
bench=(tb/ahb_master.sv tb/axi_sink.sv tb/back_channel_receiver.sv tb/link_transmitter.sv tb/valemount_des_tb.sv)
inputs=("$netlist" "$database" "$sram" "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v"
        "$kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib" "$design" "$sdc" tests/power/workload_tb.sv
        tests/power/idle_tb.sv "${bench[@]}")
for corner in "${corners[@]}"; do
  inputs+=("$spef_dir/valemount_des_$corner.spef" "$cells/lib/sky130_fd_sc_hd__$corner.lib")
done
for file in "${inputs[@]}"; do
  [[ -f $file ]] || fail "$file is missing"
done
if [[ ! $threads =~ ^[1-4]$ ]]; then
  fail "POWER_THREADS must be 1 to 4, not '$threads'"
fi
echo "power_report: netlist $netlist"
echo "power_report: database $database, parasitics $spef_dir/valemount_des_<corner>.spef"
period=$(python3 -c "import json, sys; print(*[clock['period_ns'] for clock in json.load(open(sys.argv[1]))['clocks']
                                               if clock['port'] == 'core_clk'])" "$design") \
  || fail "cannot read $design"
[[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "$design gives no single core_clk period ('$period')"
echo "power_report: core_clk $period ns from $design, constraints $sdc"
mkdir -p "$out/sim"

# build both simulations on the netlist, each only when a source is newer than it
build() {
  local name=$1 top=$2 jobs=$3
  shift 3
  local binary=$out/sim/$name/sim
  local newer=0
  for file in "$netlist" "$sram" "$@"; do
    [[ -x $binary && $binary -nt $file ]] || newer=1
  done
  if [[ $newer == 0 ]]; then
    echo "power_report: $name simulation is up to date"
    return 0
  fi
  echo "power_report: building the $name simulation"
  # The underscore option keeps the synthesized names (_1234_) in the trace.
  verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL "-DUNIT_DELAY=#1" -j "$jobs" --build-jobs "$jobs" --top-module "$top" \
    --Mdir "$out/sim/$name" -o sim "$cells/verilog/primitives.v" "$cells/verilog/sky130_fd_sc_hd.v" "$sram" \
    "$netlist" "$@" > "$out/sim/${name}_build.log" 2>&1
}
jobs=$(( threads > 1 ? threads / 2 : 1 ))
build workload workload_tb "$jobs" "${bench[@]}" tests/power/workload_tb.sv &
workload_build=$!
build idle idle_tb "$jobs" tb/ahb_master.sv tests/power/idle_tb.sv &
idle_build=$!
wait $workload_build || fail "workload build, see $out/sim/workload_build.log"
wait $idle_build || fail "idle build, see $out/sim/idle_build.log"
echo "power_report: simulations built after $((SECONDS - start)) s"

# run the locked bench's workload and the idle bench
rm -f "$out"/sim/*.saif "$out"/*.tsv
timeout 1200 "$out/sim/workload/sim" +test=workload +seed=1 +period_ns="$period" \
  +activity="$out/sim/workload.saif" > "$out/sim/workload.log" 2>&1 &
workload_run=$!
timeout 600 "$out/sim/idle/sim" +period_ns="$period" +activity="$out/sim/idle.saif" > "$out/sim/idle.log" 2>&1 &
idle_run=$!
wait $idle_run || true
wait $workload_run || true
if ! grep -q '^BENCH PASS' "$out/sim/workload.log" || grep -q 'BENCH FAIL' "$out/sim/workload.log"; then
  fail "workload simulation did not pass, see $out/sim/workload.log"
fi
echo "power_report: workload +test=workload +seed=1 passed: $(grep -c 'progress:' "$out/sim/workload.log") progress lines, $(grep '^FIGURE drain' "$out/sim/workload.log")"
if ! grep -q '^IDLE PASS' "$out/sim/idle.log"; then
  fail "idle simulation did not pass, see $out/sim/idle.log"
fi
echo "power_report: idle passed: $(grep '^IDLE PASS' "$out/sim/idle.log"), $(grep -o 'idle: core [0-9.]* ns' "$out/sim/idle.log")"
echo "power_report: simulations finished after $((SECONDS - start)) s"

# turn each dump into pin densities (per second) and duty
idle_start=$(sed -n 's/^IDLE PASS window .* from \([0-9.]*\) ns$/\1/p' "$out/sim/idle.log")
[[ -n $idle_start ]] || fail "no window start in $out/sim/idle.log"
for run in workload:workload_tb/bench/dut:0 idle:idle_tb/dut:$idle_start; do
  IFS=: read -r name scope offset <<< "$run"
  [[ -s $out/sim/$name.saif ]] || fail "$out/sim/$name.saif is missing or empty"
  python3 - "$out/sim/$name.saif" "$scope" "$out/sim/$name.tsv" "$offset" <<'EOF'
import re
import sys

saif, scope, tsv = sys.argv[1], sys.argv[2].split("/"), sys.argv[3]
# Time before the dump started is counted as low, so it is taken off the window.
offset = round(float(sys.argv[4]) * 1000)
depth = len(scope)
stack = []
in_net = False
nets = 0
unknown = 0
window = None
net_line = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)")
with open(saif) as source, open(tsv, "w") as table:
    for line in source:
        text = line.strip()
        if text.startswith("(TIMESCALE") and text != "(TIMESCALE 1ps)":
            sys.exit(f"power_report: FAIL {saif}: {text}, expected 1ps")
        if text.startswith("(INSTANCE "):
            stack.append(text.split(None, 1)[1].replace("\\", ""))
        elif text == "(NET":
            in_net = True
        elif text == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net and stack[:depth] == scope and len(stack) <= depth + 1:
            match = net_line.fullmatch(text)
            if not match:
                sys.exit(f"power_report: FAIL {saif}: cannot read '{text}'")
            name = match.group(1).replace("\\", "")
            low, high, floating, undefined, toggles = (int(match.group(i)) for i in range(2, 7))
            span = low + high + floating + undefined - offset
            if window is None:
                window = span
            if span != window or span <= 0:
                sys.exit(f"power_report: FAIL {saif}: {name} spans {span} ps, the others {window} ps")
            if floating + undefined > 0.01 * span:
                unknown += 1
            pin = name if len(stack) == depth else f"{stack[-1]}/{name}"
            table.write(f"{pin}\t{toggles / (span * 1e-12):.6g}\t{high / span:.6g}\n")
            nets += 1
if nets == 0:
    sys.exit(f"power_report: FAIL {saif}: no nets under {'/'.join(scope)}")
print(f"power_report: {saif}: {nets} nets over {window / 1e6:.3f} us, "
      f"{unknown} unknown or floating for over 1% of it")
EOF
done

# power at each corner, both activities in one run
echo "power_report: power at ${corners[*]}"
pids=()
for corner in "${corners[@]}"; do
  shares=$([[ $corner == tt_* ]] && echo 1 || echo 0)
  POWER_DB=$database POWER_SPEF=$spef_dir/valemount_des_$corner.spef POWER_CORNER=$corner POWER_OUT=$out \
    POWER_SDC=$sdc POWER_PERIOD=$period \
    POWER_ACTIVITY="workload=$out/sim/workload.tsv,idle=$out/sim/idle.tsv" POWER_SHARES=$shares KIT_VIEWS=$kit \
    openroad -exit -no_init -threads 1 -log "$out/power_$corner.log" scripts/power_report.tcl 2>&1 \
    | tee "$out/power_$corner.out" | grep --line-buffered -E '^(power_report:|Error)' &
  pids+=($!)
  # keep within the thread budget
  if (( ${#pids[@]} >= threads )); then
    wait "${pids[0]}" || true
    pids=("${pids[@]:1}")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done

# every corner must give both tables for both activities
for corner in "${corners[@]}"; do
  grep -q "^power_report: $corner: PASS" "$out/power_$corner.out" || fail "$corner gave no figure, see $out/power_$corner.log"
  for activity in workload idle; do
    for table in groups units; do
      [[ -s $out/${activity}_${corner}_$table.tsv ]] || fail "$out/${activity}_${corner}_$table.tsv is missing"
    done
    grep -Pq '^total\t.*\t[0-9.]+$' "$out/${activity}_${corner}_groups.tsv" || fail "no total in ${activity}_${corner}_groups.tsv"
  done
done
for activity in workload idle; do
  [[ -s $out/${activity}_shares.tsv ]] || fail "$out/${activity}_shares.tsv is missing"
done

# summary tables
python3 - "$out" "${corners[@]}" > "$out/summary.txt" <<'EOF'
import csv
import sys

out, corners = sys.argv[1], sys.argv[2:]

def table(name):
    with open(f"{out}/{name}.tsv") as source:
        return list(csv.DictReader(source, delimiter="\t"))

print("Power by group in mW (SRAM figures are estimates from the typical-only SRAM view)")
print(f"{'group':<16}" + "".join(f"{activity + ' ' + corner[:2]:>14}" for activity in ("workload", "idle") for corner in corners))
groups = {(activity, corner): {row["group"]: row for row in table(f"{activity}_{corner}_groups")}
          for activity in ("workload", "idle") for corner in corners}
for group in ("sram", "sram_constant", "clock", "sequential", "combinational", "total"):
    print(f"{group:<16}" + "".join(f"{float(groups[(activity, corner)][group]['total_mw']):>14.2f}"
                                   for activity in ("workload", "idle") for corner in corners))
print()
print("Power by unit in mW (Liberty power, without the SRAM constant)")
units = {(activity, corner): {row["unit"]: row for row in table(f"{activity}_{corner}_units")}
         for activity in ("workload", "idle") for corner in corners}
names = sorted(units[("workload", corners[0])], key=lambda unit: -float(units[("workload", corners[0])][unit]["total_mw"]))
print(f"{'unit':<16}" + "".join(f"{activity + ' ' + corner[:2]:>14}" for activity in ("workload", "idle") for corner in corners))
for unit in names:
    print(f"{unit:<16}" + "".join(f"{float(units[(activity, corner)].get(unit, {'total_mw': 'nan'})['total_mw']):>14.3f}"
                                  for activity in ("workload", "idle") for corner in corners))
print()
print("Shares of core_clk cycles")
shares = {activity: table(f"{activity}_shares") for activity in ("workload", "idle")}
print(f"{'instance':<32}{'port':<8}{'selected wl':>12}{'toggles wl':>12}{'selected idle':>15}{'toggles idle':>14}")
for workload, idle in zip(shares["workload"], shares["idle"]):
    print(f"{workload['instance']:<32}{workload['port']:<8}{workload['selected']:>12}{workload['clock_toggles']:>12}"
          f"{idle['selected']:>15}{idle['clock_toggles']:>14}")
EOF
cat "$out/summary.txt"
echo "power_report: PASS tables in $out after $((SECONDS - start)) s"
