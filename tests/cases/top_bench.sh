# Top bench build for the case scripts: sourced by sh, after root and build are set
# build_top_bench TB_DIR builds the top bench from the design's RTL and the bench files in
# TB_DIR into $build/obj, and sets bench to the binary. FAKERAM names the SRAM models' folder.

build_top_bench() {
  tb=$1
  fakeram=${FAKERAM:-/opt/orfs/flow/platforms/asap7/verilog}
  cp "$root/tests/cases/icg_cell_model.sv" "$build/icg_cell_model.sv"
  for size in 256x128 256x64; do
    sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$fakeram/fakeram_$size.v" > "$build/fakeram_$size.v"
  done
  sources=""
  for f in $(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"); do
    sources="$sources $root/$f"
  done
  verilator --binary --timing -j 4 --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module markeb_txf_tb -Mdir "$build/obj" -I"$tb" $sources "$tb/txf_tb_crypto_pkg.sv" \
    "$tb/txf_tb_vectors_pkg.sv" "$tb/txf_tb_model_pkg.sv" "$tb/markeb_txf_tb.sv" \
    "$build/fakeram_256x128.v" "$build/fakeram_256x64.v" "$build/icg_cell_model.sv" > "$build/obj.log" 2>&1 ||
    { tail -30 "$build/obj.log"; return 1; }
  bench=$build/obj/Vmarkeb_txf_tb
}
