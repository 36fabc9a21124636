#!/bin/sh
# Aligner whose data-state read never waits for an open write-back
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CASE_OUT:-$root/build/formal/aligner_no_wait}
mkdir -p "$build"

# Copy the aligner and keep only the wait for a tag result in the read rule
echo "copying rtl/txf_aligner.sv to $build/txf_aligner.sv"
sed '/assign read_allowed = !tag_pending &&/{N;s/assign read_allowed = !tag_pending &&\n.*;/assign read_allowed = !tag_pending;/}' \
  "$root/rtl/txf_aligner.sv" > "$build/txf_aligner.sv"
if cmp -s "$root/rtl/txf_aligner.sv" "$build/txf_aligner.sv"; then
  echo "the read rule was not found in txf_aligner.sv, nothing removed"
  exit 1
fi
echo "read rule in the copy:"
grep -n "assign read_allowed" "$build/txf_aligner.sv"
