#!/bin/sh
# Top bench with a driver and an m_axis receiver that break the integration rules
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/tbfix/integration_rules}
mkdir -p "$build"
. "$root/tests/cases/top_bench.sh"

# Build the bench unless BENCH names one
bench=${BENCH:-}
if [ -z "$bench" ]; then
  echo "building the bench in $build/obj"
  build_top_bench "$root/tb" || exit 1
fi

# Run one case: name, plusargs, BENCH PASS or the words that its errors must hold
failed=0
run_case() {
  name=$1
  args=$2
  expect=$3
  log=$build/$name.log
  echo "running $name: $args"
  (cd "$root" && timeout 120 "$bench" $args +period_ns=0.941 > "$log" 2>&1) || true
  verdict=$(grep "^BENCH" "$log" | tail -n 1)
  echo "  $verdict"
  if [ "$expect" = "BENCH PASS" ]; then
    if [ "$verdict" = "BENCH PASS" ]; then
      echo "RESULT $name passes with the rules followed"
    else
      echo "RESULT $name fails with the rules followed, see $log"
      failed=$((failed + 1))
    fi
    return
  fi
  grep "^ERROR" "$log" | head -n 4 | sed 's/^/  /'
  if [ "$verdict" != "BENCH FAIL" ]; then
    echo "RESULT $name passes although it breaks the rule"
    failed=$((failed + 1))
  elif ! grep "^ERROR" "$log" | grep -q "$expect"; then
    echo "RESULT $name fails for another reason, expected \"$expect\""
    failed=$((failed + 1))
  else
    echo "RESULT $name fails with \"$expect\", as it must"
  fi
}

# Follow the rules, then break each one
run_case pool_full "+test=pool_full" "BENCH PASS"
run_case resets "+test=resets" "BENCH PASS"
run_case post_ahead_4 "+test=pool_full +post_ahead=4" "holds 4 pool entries beyond its active record"
run_case post_ahead_1 "+test=pool_full +post_ahead=1" "holds 1 pool entry beyond its active record"
run_case sink_own_reset "+test=resets +sink_own_reset" "m_axis sink kept a segment"

echo "$failed cases did not go as they must"
test $failed -eq 0
