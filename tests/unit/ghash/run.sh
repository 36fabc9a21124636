#!/bin/sh
# Build and run the GHASH unit test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_align/ghash}
mkdir -p "$build"
echo "generating cases in $build"
python3 "$root/tests/unit/ghash/ghash_cases.py" "$root/tests/fixtures/gcm_ghash_vectors.txt" "$build" "$@"
# Stand in for the kit clock gate cell, which has no simulation model in the kit
cp "$root/tests/cases/icg_cell_model.sv" "$build/icg_cell_model.sv"

if [ "${SIM:-verilator}" = icarus ]; then
  echo "compiling with Icarus"
  iverilog -g2012 -o "$build/tb_ghash.vvp" "$root/tests/unit/ghash/tb_ghash.sv" "$root/rtl/txf_ghash.sv" "$root/rtl/txf_icg.sv" \
  "$build/icg_cell_model.sv" > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; exit 1; }
  echo "running"
  vvp -n "$build/tb_ghash.vvp" +cases="$build" ${PLUSARGS:-} | tee "$build/run.log"
else
  echo "compiling with Verilator"
  verilator --binary --timing -j 2 -Wno-fatal --top-module tb_ghash -Mdir "$build/obj" \
    "$root/tests/unit/ghash/tb_ghash.sv" "$root/rtl/txf_ghash.sv" "$root/rtl/txf_icg.sv" \
    "$build/icg_cell_model.sv" > "$build/compile.log" 2>&1 || { cat "$build/compile.log"; exit 1; }
  echo "running"
  "$build/obj/Vtb_ghash" +cases="$build" ${PLUSARGS:-} | tee "$build/run.log"
fi
grep -q " 0 failed" "$build/run.log"
