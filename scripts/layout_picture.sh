#!/usr/bin/env bash
# Layout picture from a database
set -euo pipefail

database=$1
picture=$2
def=$(realpath -m "${picture%.png}.def")
database=$(realpath "$database")
mkdir -p "$(dirname "$picture")"
lefs="$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(realpath "$(dirname "$0")/../build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef")"

# Write the DEF beside the picture, without well taps, fill and decap cells, which would hide where the logic sits.
echo "layout_picture: $database -> $def"
cat > "${def%.def}.tcl" <<TCL
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
  set master [\$inst getMaster]
  if {[\$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *decap* [\$master getName]]} {
    odb::dbInst_destroy \$inst
  }
}
write_def $def
TCL
openroad -exit -no_init "${def%.def}.tcl" > "${def%.def}.log"

# draw the picture
klayout -zz -r "$(dirname "$0")/layout_picture.py" -rd def="$def" -rd png="$picture" -rd lefs="$lefs" -rd width="${3:-2400}"
test -s "$picture"
