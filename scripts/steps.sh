# Named steps with kept logs

passed=0
failed=0
failures=()

# run one named step and keep its log in $step_logs
step() {
  local name=$1
  shift
  local log=$step_logs/$name.log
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

# print the tally, which is also the status
step_summary() {
  echo "failed steps: ${failures[*]:-none}"
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}

# wait for a job started in the background and show its log, with the job's status
finish_job() {
  local status=0
  wait "$1" || status=$?
  cat "$2"
  return $status
}
