# Self-test cases

# Run one case and compare its outcome and message with the expected ones
# run_case NAME pass|fail PATTERN COMMAND...
run_case() {
  local name=$1 expected=$2 pattern=$3
  shift 3
  local log="$WORK/$name.log"
  echo "== $name: expected to $expected"
  "$@" > "$log" 2>&1
  local status=$?
  local outcome=pass
  [ $status -ne 0 ] && outcome=fail
  if [ "$outcome" = "$expected" ] && grep -Eq -- "$pattern" "$log"; then
    echo "   ok ($outcome, found '$pattern')"
    passed=$((passed + 1))
  else
    echo "   WRONG: status $status; '$pattern' $(grep -Eq -- "$pattern" "$log" && echo found || echo 'not found'); last lines of $log:"
    tail -5 "$log" | sed 's/^/     /'
    failed=$((failed + 1))
  fi
}
