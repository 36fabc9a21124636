#!/usr/bin/env bash
# Scan shift simulation

set -u -o pipefail

project_root=$(cd "$(dirname "$0")/.." && pwd)
output=${CHECK_OUT:-$project_root/build/checks/scan_shift}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "scan_shift: FAIL ($1)"
  exit 1
}

mkdir -p "$output" || fail "cannot make $output"
output=$(cd "$output" && pwd)

# Write the netlist from the database, unless one is given
if [ -n "${SCAN_NETLIST:-}" ]; then
  netlist=$(realpath "$SCAN_NETLIST") || fail "no netlist at $SCAN_NETLIST"
  echo "scan_shift: using the netlist $netlist"
else
  [ -n "${CHECK_DB:-}" ] || fail "CHECK_DB names no database"
  [ -r "$CHECK_DB" ] || fail "cannot read $CHECK_DB"
  database=$(realpath "$CHECK_DB")
  netlist=$output/netlist.v
  echo "scan_shift: writing $netlist from $database"
  cat > "$output/write_netlist.tcl" <<EOF
read_db {$database}
write_verilog {$netlist}
EOF
  openroad -no_init -exit "$output/write_netlist.tcl" > "$output/write_netlist.log" 2>&1 \
    || fail "write_verilog failed, see $output/write_netlist.log"
fi

# Trace the chains
python3 "$project_root/scripts/scan_shift.py" "$netlist" "$output/chains.svh" "$output/chains.csv" \
  || exit 1

# Map every threshold flavor to the kit's RVT models, which are the only ones it ships
echo "scan_shift: mapping LVT and SLVT cells to the RVT models"
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$output/simulated.v" || fail "cannot copy $netlist"

# Copy the SRAM models without their specify blocks
# Icarus cannot parse their edge-sensitive full path, and the bench uses no timing.
for model in fakeram_256x128 fakeram_256x64; do
  sed '/^ *specify/,/^ *endspecify/d' "$platform/verilog/$model.v" > "$output/$model.v" || fail "cannot read the $model model"
done

# Compile with Icarus, whose UDP support runs the kit's flop and clock gate models unchanged
# The kit's dff.v redefines DFFHQN for Verilator and is left out, and empty.v gives the taps.
echo "scan_shift: compiling with Icarus"
iverilog -g2012 -o "$output/scan_shift.vvp" -I "$output" -s scan_shift_tb \
  "$project_root/tests/unit/scan_shift/scan_shift_tb.sv" "$output/simulated.v" \
  "$platform"/verilog/stdcell/asap7sc7p5t_*.v "$platform/verilog/stdcell/empty.v" \
  "$output/fakeram_256x128.v" "$output/fakeram_256x64.v" \
  > "$output/compile.log" 2>&1 || fail "Icarus compile failed, see $output/compile.log"

# Shift the patterns
echo "scan_shift: simulating"
vvp -n "$output/scan_shift.vvp" 2>&1 | tee "$output/simulation.log" | grep --line-buffered '^scan_shift:'
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "simulation stopped, see $output/simulation.log"

# Give the verdict
chains=$(grep -c '^scan_shift: chain .* bits checked' "$output/simulation.log")
flops=$(awk -F, 'NR > 1 {sum += $2} END {print sum + 0}' "$output/chains.csv")
checked=$(grep '^scan_shift: chain .* bits checked' "$output/simulation.log" | awk '{sum += $(NF-4)} END {print sum + 0}')
if grep -q '^scan_shift: BENCH PASS' "$output/simulation.log" && [ "$chains" -eq 16 ]; then
  echo "scan_shift: PASS (16 chains, $flops flops, $checked bits shifted through and matched)"
else
  wrong=$(grep -o 'BENCH FAIL [0-9]*' "$output/simulation.log" | awk '{print $3}')
  fail "${wrong:-an unknown number of} wrong bits in $chains chains, see $output/simulation.log"
fi
