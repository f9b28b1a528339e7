#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

# run one named step and keep its log
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log"
  fi
}

mkdir -p build/ci

# reference model
step model python3 model/selftest.py

# lock, design and bench (with mutants once the bench passes)
step signoff_function signoff run signoff/valemount_des.toml --only lock,design,bench,mutants --out build/signoff/ci -j "$threads"

# flow through global placement
step place make ci-place THREADS="$threads"

# floorplan and scan targets on the placed database
step floorplan make check-floorplan

# scan shift through every chain, four-state reset check
step scan_shift make scan-sim
step xcheck make xcheck

# constraints and taps before routing
step early make early THREADS="$threads"

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
