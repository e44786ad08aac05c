#!/usr/bin/env bash
# ============================================================================
# run_tests.sh : runs the test list and counts results
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
log_dir=build/test
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

# each line: name, then the command
while IFS='|' read -r name command; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  start=$(date +%s)
  if bash -c "$command" >"$log_dir/$name.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$name")
  fi
  printf '%-32s %s  %4ds\n' "$name" "$result" $(( $(date +%s) - start ))
  if [[ $result == FAIL ]]; then
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
done < "${1:-scripts/tests.list}"

echo "failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
