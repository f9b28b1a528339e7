#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail
cd "$(dirname "$0")/.."

final_results=build/flow/results/sky130hd/valemount_des/rtl
if [[ -f $final_results/6_final.v ]]; then
  default_netlist=$final_results/6_final.v
  default_chains=$final_results/scan_chains.json
else
  default_netlist=build/scan/3_place_scan.v
  default_chains=build/scan/scan_chains.json
fi
netlist=${1:-$default_netlist}
chains=${2:-$default_chains}
work=${SCAN_SIM_DIR:-build/scan/sim}
simulator=${SCAN_SIMULATOR:-icarus}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

for file in "$netlist" "$chains" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  if [[ ! -f $file ]]; then
    echo "scan_shift: FAIL $file not found"
    exit 1
  fi
done
echo "scan_shift: netlist $netlist"
echo "scan_shift: chains $chains"
mkdir -p "$work"

# read the chain lengths
lengths=$(python3 - "$chains" <<'EOF'
import json
import sys

chains = json.load(open(sys.argv[1]))["chains"]
if sorted(chain["index"] for chain in chains) != list(range(8)):
    sys.exit("scan_shift: FAIL the description does not hold chains 0 to 7")
print(" ".join(f"+length{chain['index']}={chain['length']}" for chain in chains))
EOF
)
echo "scan_shift: lengths ${lengths//+length/}"

# Strip the SRAM model's messages, since random addresses in shift would print one at every clock.
sed 's/\$display(.*);/;/' "$sram" > "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# Give each flop a clock-to-output of one unit. The cell models have no other delay, so every clock edge
# then reaches all flops before any output changes, however deep the tree is.
sources=(tests/scan/scan_shift_tb.sv "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"
         "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v")
defines=(-DFUNCTIONAL "-DUNIT_DELAY=#1")

# build and run
log=$work/scan_shift.log
start=$SECONDS
case $simulator in
  icarus)
    iverilog -g2012 "${defines[@]}" -s scan_shift_tb -o "$work/scan_shift.vvp" "${sources[@]}"
    echo "scan_shift: built with Icarus in $((SECONDS - start)) s"
    vvp -n "$work/scan_shift.vvp" $lengths | tee "$log"
    ;;
  verilator)
    verilator --binary --timing -j "${SCAN_SIM_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style "${defines[@]}" \
      --top-module scan_shift_tb --Mdir "$work/verilator" "${sources[@]}" > "$work/verilator_build.log"
    echo "scan_shift: built with Verilator in $((SECONDS - start)) s"
    "$work/verilator/Vscan_shift_tb" $lengths | tee "$log"
    ;;
  *)
    echo "scan_shift: FAIL unknown simulator $simulator"
    exit 1
    ;;
esac
echo "scan_shift: finished in $((SECONDS - start)) s"

# pass only on every chain
if ! grep -Eq '^8 passed, 0 failed$' "$log"; then
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS"
