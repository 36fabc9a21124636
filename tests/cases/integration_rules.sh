#!/bin/sh
# Top bench with a driver and an m_axis receiver that break the integration rules
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/tbfix/integration_rules}
fakeram=${FAKERAM:-/opt/orfs/flow/platforms/asap7/verilog}
mkdir -p "$build"

# Build the bench unless BENCH names one
bench=${BENCH:-}
if [ -z "$bench" ]; then
  echo "building the bench in $build/obj"
  cat > "$build/icg_cell_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
  for size in 256x128 256x64; do
    sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' "$fakeram/fakeram_$size.v" > "$build/fakeram_$size.v"
  done
  sources=""
  for f in $(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"); do
    sources="$sources $root/$f"
  done
  verilator --binary --timing -j 4 --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module markeb_txf_tb -Mdir "$build/obj" -I"$root/tb" $sources "$root/tb/txf_tb_crypto_pkg.sv" \
    "$root/tb/txf_tb_vectors_pkg.sv" "$root/tb/txf_tb_model_pkg.sv" "$root/tb/markeb_txf_tb.sv" \
    "$build/fakeram_256x128.v" "$build/fakeram_256x64.v" "$build/icg_cell_model.sv" > "$build/obj.log" 2>&1 ||
    { tail -30 "$build/obj.log"; exit 1; }
  bench=$build/obj/Vmarkeb_txf_tb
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
