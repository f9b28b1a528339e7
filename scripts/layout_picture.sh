#!/usr/bin/env bash
# Layout picture from a database
set -euo pipefail

database=$1
picture=$2
width=${3:-2400}
scripts=$(dirname "$0")

if [[ ! -f $database ]]; then
  echo "layout_picture: no database $database" >&2
  exit 1
fi
mkdir -p "$(dirname "$picture")"
rm -f "$picture"

# export the unit boxes and the core_clk trunk
units=${picture%.png}.json
echo "layout_picture: $database -> $units"
openroad -python -exit -no_init -threads 1 "$scripts/layout_units.py" "$(realpath "$database")" "$units" \
  > "${picture%.png}.log" 2>&1 || { cat "${picture%.png}.log" >&2; exit 1; }
grep '^layout_units:' "${picture%.png}.log"

# draw the picture
klayout -zz -r "$scripts/layout_picture.py" -rd units="$units" -rd png="$picture" -rd width="$width"
test -s "$picture"
