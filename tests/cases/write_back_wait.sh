#!/bin/sh
# Top bench against a data stage without its write-back wait
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/tbfix/write_back_wait}
run=${RUN:-test=same_conn}
fakeram=${FAKERAM:-/opt/orfs/flow/platforms/asap7/verilog}
mkdir -p "$build"

# Copy the RTL and make the data-state read skip the write-back wait, keeping the tag wait
echo "copying the RTL to $build/rtl_no_wait"
rm -rf "$build/rtl_no_wait"
cp -r "$root/rtl" "$build/rtl_no_wait"
sed -i '/assign read_allowed = !tag_pending &&/{N;s/assign read_allowed = !tag_pending &&\n.*;/assign read_allowed = !tag_pending;/}' \
  "$build/rtl_no_wait/txf_aligner.sv"
if cmp -s "$root/rtl/txf_aligner.sv" "$build/rtl_no_wait/txf_aligner.sv"; then
  echo "the read rule was not found in txf_aligner.sv, nothing removed"
  exit 1
fi
echo "read rule in the copy:"
grep -n "assign read_allowed" "$build/rtl_no_wait/txf_aligner.sv"

# Stand in for the kit clock gate cell
cp "$root/tests/cases/icg_cell_model.sv" "$build/icg_cell_model.sv"

# Copy the kit's SRAM models with the OR of old and new data on a write removed
for size in 256x128 256x64; do
  sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$fakeram/fakeram_$size.v" > "$build/fakeram_$size.v"
  if cmp -s "$fakeram/fakeram_$size.v" "$build/fakeram_$size.v"; then
    echo "note: fakeram_$size.v has no OR on its write, used as it is"
  fi
done

# List the RTL in design order
files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")

# Build the bench on one RTL folder
build_bench() {
  rtl=$1
  out=$2
  echo "building the bench on $rtl"
  sources=""
  for f in $files; do
    sources="$sources $rtl/$(basename "$f")"
  done
  verilator --binary --timing -j 2 --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module markeb_txf_tb -Mdir "$out" -I"$root/tb" \
    $sources "$root/tb/txf_tb_crypto_pkg.sv" "$root/tb/txf_tb_vectors_pkg.sv" "$root/tb/txf_tb_model_pkg.sv" \
    "$root/tb/markeb_txf_tb.sv" "$build/fakeram_256x128.v" "$build/fakeram_256x64.v" \
    "$build/icg_cell_model.sv" > "$out.log" 2>&1 || { tail -30 "$out.log"; exit 1; }
}

# Keep earlier builds when REUSE is set
if [ -n "${REUSE:-}" ] && [ -x "$build/obj_rtl/Vmarkeb_txf_tb" ] && [ -x "$build/obj_no_wait/Vmarkeb_txf_tb" ]; then
  echo "reusing the benches built in $build"
else
  build_bench "$root/rtl" "$build/obj_rtl"
  build_bench "$build/rtl_no_wait" "$build/obj_no_wait"
fi

# Run both
args=$(echo "$run" | sed 's/^/+/; s/,/ +/g')
cd "$root"
echo "running $run on the RTL"
"$build/obj_rtl/Vmarkeb_txf_tb" $args +period_ns=0.941 > "$build/rtl.log" 2>&1 || true
grep "^BENCH" "$build/rtl.log" | tail -n 1
echo "running $run on the copy without the write-back wait"
"$build/obj_no_wait/Vmarkeb_txf_tb" $args +period_ns=0.941 > "$build/no_wait.log" 2>&1 || true
grep -m 5 "ERROR" "$build/no_wait.log" || true
grep "^BENCH" "$build/no_wait.log" | tail -n 1

# Report the verdict
rtl_pass=0
copy_pass=0
grep "^BENCH" "$build/rtl.log" | tail -n 1 | grep -qx "BENCH PASS" && rtl_pass=1
grep "^BENCH" "$build/no_wait.log" | tail -n 1 | grep -qx "BENCH PASS" && copy_pass=1
if [ $rtl_pass -eq 0 ]; then
  echo "RESULT the run fails on the RTL itself"
  exit 1
fi
if [ $copy_pass -eq 0 ]; then
  echo "RESULT the run catches the missing write-back wait"
  exit 0
fi
echo "RESULT the run passes without the write-back wait"
exit 2
