# Check steps and their summary

# Write and print the verdict of one step
record() {
  local name=$1
  local verdict=$2
  local start=$3
  echo "$verdict $((SECONDS - start))" >"$log_dir/$name.result"
  if [ "$verdict" = pass ]; then
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Run one named check, keep its log and write its verdict
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: start: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    record "$name" pass "$start"
  else
    record "$name" fail "$start"
  fi
}

# Summarize every verdict, with the end of each failed log
summarize() {
  local passed=0
  local failed=0
  local result name verdict seconds
  for result in "$log_dir"/*.result; do
    name=$(basename "$result" .result)
    read -r verdict seconds <"$result"
    if [ "$verdict" = pass ]; then
      passed=$((passed + 1))
    elif [ "$verdict" = notrun ]; then
      failed=$((failed + 1))
      echo "-- $name was not run: $(cat "$log_dir/$name.log")"
    else
      failed=$((failed + 1))
      echo "-- $name failed after $seconds s, last lines of $log_dir/$name.log:"
      tail -n 30 "$log_dir/$name.log" | sed 's/^/   | /'
    fi
  done

  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
