#!/bin/sh
# Ingress whose oversize flag is set a beat before the count saturates
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CASE_OUT:-$root/build/formal/ingress_oversize_early}
mkdir -p "$build"

# Copy the ingress and set the flag at a count of 127
echo "copying rtl/txf_ingress.sv to $build/txf_ingress.sv"
sed 's/^\( *\)end else if (beat_count\[7\]) begin$/\1end else if (beat_count == 8'"'"'d127) begin/' \
  "$root/rtl/txf_ingress.sv" > "$build/txf_ingress.sv"

# Require exactly one line changed
changed=$(diff "$root/rtl/txf_ingress.sv" "$build/txf_ingress.sv" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
  echo "expected to change the oversize condition once, changed $changed lines"
  exit 1
fi
echo "oversize condition in the copy:"
grep -n "end else if (beat_count" "$build/txf_ingress.sv"
