#!/bin/sh
# ECO 1 bench on the released RTL
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/tbfix/eco1_timeout_on_released}
expect="with DESC_TIMEOUT at its reset value"
mkdir -p "$build"
. "$root/tests/cases/top_bench.sh"

# Patch a copy of the bench and leave the RTL as released
cd "$root"
bash scripts/eco_source.sh "$build/src" eco/eco1_desc_timeout_tb.patch

# Build unless BENCH names one
bench=${BENCH:-}
if [ -z "$bench" ]; then
  echo "building the patched bench on the released RTL in $build/obj"
  build_top_bench "$build/src/tb" || exit 1
fi

# Run the registers run, which holds the descriptor waits at the reset value
log=$build/registers.log
echo "running test=registers on the released RTL, log in $log"
timeout 300 "$bench" +test=registers +period_ns=0.941 > "$log" 2>&1 || true
grep "^registers: descriptor\|^registers: no descriptor\|^registers: time-out" "$log" | sed 's/^/  /' || true
grep "^ERROR" "$log" | head -n 6 | sed 's/^/  /' || true
verdict=$(grep "^BENCH" "$log" | tail -n 1)
echo "  ${verdict:-no verdict}"

# Judge the verdict and its reason
if [ "$verdict" != "BENCH FAIL" ]; then
  echo "RESULT test=registers does not fail on the released RTL"
  exit 1
fi
if ! grep "^ERROR" "$log" | grep -q "$expect"; then
  echo "RESULT test=registers fails on the released RTL for another reason, expected \"$expect\""
  exit 1
fi
echo "RESULT test=registers fails on the released RTL with \"$expect\", as it must"
