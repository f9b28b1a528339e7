#!/usr/bin/env bash
# Output port equivalence with release 1.2
set -euo pipefail
cd "$(dirname "$0")/.."

# release 1.2 (tag v1.2), by its commit, since a checkout may come without tags
baseline=${EQUIV_BASELINE:-fdc78e4a2fe3a6ed640114b70e33de5f15aa4761}
out=${EQUIV_DIR:-build/tests/equiv}
self_test=0
if [[ ${1:-} == --self-test ]]; then
  self_test=1
elif [[ $# -gt 0 ]]; then
  echo "equiv_check: FAIL unknown argument $1 (only --self-test is known)"
  exit 1
fi
start=$SECONDS

for tool in yosys git; do
  if ! command -v "$tool" > /dev/null; then
    echo "equiv_check: FAIL $tool not found"
    exit 1
  fi
done
for file in rtl/output_port.sv tests/equiv/output_port.ys; do
  if [[ ! -f $file ]]; then
    echo "equiv_check: FAIL $file not found"
    exit 1
  fi
done

# take the release copy under its own module name
prepare() {
  local work=$1
  rm -rf "$work"
  mkdir -p "$work"
  if ! git show "$baseline:rtl/output_port.sv" > "$work/release.sv" 2> "$work/git.log"; then
    echo "equiv_check: FAIL no rtl/output_port.sv at $baseline, see $work/git.log"
    exit 1
  fi
  sed 's/^module output_port (/module output_port_old (/' "$work/release.sv" > "$work/output_port_old.sv"
  if ! grep -q '^module output_port_old (' "$work/output_port_old.sv"; then
    echo "equiv_check: FAIL the module header of output_port at $baseline was not found"
    exit 1
  fi
  cp rtl/output_port.sv "$work/output_port.sv"
}

# run the proof in one work folder, print its verdict and return its status
prove() {
  local work=$1 label=$2
  local script
  script=$(realpath tests/equiv/output_port.ys)
  if (cd "$work" && timeout 600 yosys -q -l yosys.log -s "$script" > /dev/null 2>&1); then
    echo "equiv_check: $label $(sed -n 's/^ *Of those cells \([0-9]*\) are proven.*/\1/p' "$work/yosys.log" | tail -1) of $(sed -n 's/^Found \([0-9]*\) \$equiv cells.*/\1/p' "$work/yosys.log" | tail -1) pairs proven"
    return 0
  fi
  echo "equiv_check: $label not proven: $(grep -m1 'ERROR' "$work/yosys.log" || echo 'yosys stopped without an error line'), see $work/yosys.log"
  grep -m5 'Unproven \$equiv' "$work/yosys.log" | sed 's/^ */  /' || true
  return 1
}

# prove the RTL against the release
echo "equiv_check: rtl/output_port.sv against $baseline, sequential, from any state with matched registers equal"
prepare "$out/rtl"
if ! prove "$out/rtl" rtl; then
  echo "equiv_check: FAIL in $((SECONDS - start)) s"
  exit 1
fi

# The self-test loads the output register whenever it is free, which changes TDATA while TVALID is low, and
# expects the proof to fail on it.
if [[ $self_test -eq 1 ]]; then
  echo "equiv_check: self-test on a copy with out_load = out_free"
  prepare "$out/self_test"
  sed -i 's/assign out_load *= out_free && next_valid;/assign out_load = out_free;/' "$out/self_test/output_port.sv"
  if cmp -s rtl/output_port.sv "$out/self_test/output_port.sv"; then
    echo "equiv_check: FAIL the self-test could not change out_load"
    exit 1
  fi
  if prove "$out/self_test" self-test; then
    echo "equiv_check: FAIL the proof passed on the changed copy"
    exit 1
  fi
  echo "equiv_check: self-test failed as it must"
fi

echo "equiv_check: PASS in $((SECONDS - start)) s"
