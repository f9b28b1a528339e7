#!/usr/bin/env bash
# Four-state reset check in Icarus on the RTL or a netlist
set -euo pipefail
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
out=${XCHECK_DIR:-build/xcheck}
mkdir -p $out

# Icarus needs the SRAM array declared before its first use, and the access messages are dropped.
python3 - "$sram" $out/sram_model.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
array = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M).group(0)
text = text.replace(array, "")
text = text.replace("  reg  csb0_reg;", array + "  reg  csb0_reg;", 1)
text = re.sub(r"\$display\(.*?\);", ";", text)
open(sys.argv[2], "w").write(text)
PY
sram=$out/sram_model.v

# pick the design files
if [ $# -gt 0 ]; then
  sources=("$@")
  label=netlist
else
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  label=rtl
fi
echo "xcheck: $label, ${#sources[@]} files"

# compile and run
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o $out/$label.vvp -s xcheck_tb \
  $kit/primitives.v $kit/sky130_fd_sc_hd.v $sram "${sources[@]}" tests/xcheck/xcheck_tb.sv
vvp -n $out/$label.vvp | tee $out/$label.log | grep -v "Reading\|Writing" || true
grep -q "xcheck: 1 passed, 0 failed" $out/$label.log
