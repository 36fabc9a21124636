#!/bin/sh
# Scheduler without a reset value on desc_ready
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CASE_OUT:-$root/build/integration/xcheck_fail}
mkdir -p "$build"

# Copy the scheduler and drop the reset of the descriptor ready register
echo "copying rtl/txf_sched.sv to $build/txf_sched.sv"
sed '/if (rst) begin/,/end else begin/{/^ *desc_ready_q <= 1.b0;$/d}' \
  "$root/rtl/txf_sched.sv" > "$build/txf_sched.sv"

# Require exactly one line removed
removed=$(diff "$root/rtl/txf_sched.sv" "$build/txf_sched.sv" | grep -c '^<' || true)
if [ "$removed" != 1 ]; then
  echo "expected to remove one reset line of desc_ready_q, removed $removed"
  exit 1
fi
echo "removed the reset of desc_ready_q, its register in the copy:"
grep -n "desc_ready_q <=" "$build/txf_sched.sv"
