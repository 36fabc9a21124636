#!/bin/sh
# Four-state reset check of markeb_txf
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
build="${XCHECK_BUILD:-$root/build/integration/xcheck}"
kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog"

mkdir -p "$build/kit"

# Prepare the kit models for Icarus
# Icarus cannot parse the fakeram path delays, so the specify blocks are left out. The fakeram model ORs a write
# into the old word, which keeps an unwritten word unknown after the live clear, so the write is made plain.
# The kit ships the clock gate model only as RVT; the LVT cell has the same function.
echo "preparing kit models in $build/kit"
for macro in fakeram_256x128 fakeram_256x64; do
  sed -e '/^ *specify/,/^ *endspecify/d' \
      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      "$kit/$macro.v" > "$build/kit/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$build/kit/$macro.v" || { echo "cannot correct the write of $macro"; exit 1; }
done
sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/kit/seq_lvt.v"

# List the design files
# Icarus rejects a conditional expression of enum constants assigned to an enum variable without a cast, which
# the language allows, so such assignments get the cast in a copy of the file here.
mkdir -p "$build/rtl"
files=$(python3 - "$root" "$build/rtl" <<'PYTHON'
import json, os, re, sys
root, copies = sys.argv[1], sys.argv[2]
# Take another copy of a design file where XCHECK_REPLACE names one as rtl/FILE.sv=OTHER.sv
replace = dict(item.split("=", 1) for item in os.environ.get("XCHECK_REPLACE", "").split() if "=" in item)
design = json.load(open(os.path.join(root, "design.json")))
for name in design["files"]:
    path = os.path.abspath(replace.get(name, os.path.join(root, name)))
    text = open(path).read()
    types = re.findall(r"typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;", text)
    variables = {}
    for type_name in types:
        for variable in re.findall(rf"^\s*{type_name}\s+(\w+)\s*;", text, re.M):
            variables[variable] = type_name
    count = 0
    for variable, type_name in variables.items():
        pattern = rf"(\b{variable}\s*<=\s*)([^;]*\?[^;]*);"
        text, found = re.subn(pattern, rf"\1{type_name}'(\2);", text)
        count += found
    if count:
        path = os.path.join(copies, os.path.basename(name))
        open(path, "w").write(text)
        print(f"cast {count} enum assignments in a copy of {name}", file=sys.stderr)
    print(path)
PYTHON
)
if [ -n "$XCHECK_REPLACE" ]; then
  echo "checking with $XCHECK_REPLACE"
fi

# Build with Icarus
echo "building the four-state simulation"
iverilog -g2012 -o "$build/xcheck.vvp" -s markeb_txf_xcheck_tb \
  "$build/kit/fakeram_256x128.v" "$build/kit/fakeram_256x64.v" "$build/kit/seq_lvt.v" \
  $files "$root/tests/unit/xcheck/markeb_txf_xcheck_tb.sv" > "$build/build.log" 2>&1 \
  || { grep -v 'sorry: ifnone\|sorry: constant selects' "$build/build.log" | tail -40; echo "XCHECK FAIL: build"; exit 1; }

# Run and judge the last line
echo "running the four-state simulation"
vvp -n "$build/xcheck.vvp" | tee "$build/run.log"
[ "$(tail -n 2 "$build/run.log" | grep -c '^XCHECK PASS$')" = 1 ]
