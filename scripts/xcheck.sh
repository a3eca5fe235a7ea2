#!/bin/bash
# Four-state X check after reset
#
# Usage: scripts/xcheck.sh [--case NAME | --no-case] [--core-first | --reg-first]
#                          [--time-limit SECONDS] [--skip-reset] [--x-input]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/xcheck
case_name=small
time_limit=90
plusargs=()

# read options
while [ $# -gt 0 ]; do
  case $1 in
    --case) case_name=${2:?--case needs a name}; shift ;;
    --no-case) case_name= ;;
    --core-first) plusargs+=(+core_first) ;;
    --reg-first) plusargs+=(+reg_first) ;;
    --time-limit) time_limit=${2:?--time-limit needs seconds}; shift ;;
    --skip-reset) plusargs+=(+skip_reset) ;;
    --x-input) plusargs+=(+x_input) ;;
    *) echo "xcheck: unknown option $1" >&2; echo "xcheck: FAIL"; exit 2 ;;
  esac
  shift
done

fail() {
  echo "xcheck: $1" >&2
  echo "xcheck: FAIL"
  exit 1
}

# find the tools and the kit's models
for tool in yosys iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
models=(
  "$cells/verilog/sg13g2_stdcell.v"
  "$cells/verilog/sg13g2_udp.v"
  "$srams/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
  "$srams/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
)
liberty=(
  "$cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$srams/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib"
  "$srams/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib"
)
for file in "${models[@]}" "${liberty[@]}" "$root/design.json" "$root/tb/infl_xcheck_tb.v"; do
  [ -f "$file" ] || fail "missing $file"
done
files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open(sys.argv[1] + '/design.json'))['files']))" "$root") \
  || fail "cannot read the RTL file list from design.json"
for file in $files; do
  [ -f "$file" ] || fail "missing $file"
done
if [ -n "$case_name" ]; then
  for file in "$root/tests/cases/$case_name.in.hex" "$root/tests/cases/$case_name.out.hex"; do
    [ -f "$file" ] || fail "missing $file"
  done
  plusargs+=("+case=$root/tests/cases/$case_name")
fi
mkdir -p "$out"
rm -f "$out/infl_xcheck.v" "$out/xcheck.vvp" "$out/sim.log"
start=$SECONDS

# Convert the RTL to plain Verilog. Processes are lowered without ROMs, case
# selects become mux trees and enable flops become a flop and a mux, so an
# unknown select or enable gives X instead of holding a value.
echo "xcheck: converting the RTL with yosys"
timeout 60 yosys -q -l "$out/convert.log" -p "
  read_liberty -lib ${liberty[*]}
  read_slang --no-proc --keep-hierarchy --top infl $files
  hierarchy -check -top infl
  proc -norom
  memory -nomap
  memory_map
  opt_clean
  pmuxtree
  bwmuxmap
  dffunmap
  opt_clean
  write_verilog -noattr $out/infl_xcheck.v
" >/dev/null
status=$?
[ $status -eq 124 ] && fail "yosys timed out, see $out/convert.log"
[ $status -eq 0 ] || fail "yosys failed ($status), see $out/convert.log"

# check that every cell was written as logic and no register got an initial value
cells_left=$(grep -cE '^\s*\\\$[a-z_0-9]+ ' "$out/infl_xcheck.v")
[ "$cells_left" -eq 0 ] || fail "$cells_left internal cells left as instances in $out/infl_xcheck.v"
initial=$(grep -cE '^\s*initial\b|^\s*reg\b[^;]*=' "$out/infl_xcheck.v")
[ "$initial" -eq 0 ] || fail "$initial initial values in $out/infl_xcheck.v"
reset_flops=$(grep -cE 'always @\(posedge [^,)]+, (negedge|posedge) ' "$out/infl_xcheck.v")
plain_flops=$(grep -cE 'always @\(posedge [^,)]+\)' "$out/infl_xcheck.v")
echo "xcheck: $reset_flops register groups with reset, $plain_flops without, none initialised"

# compile with the kit's cell and SRAM models
echo "xcheck: compiling with iverilog"
library=()
for file in "${models[@]}"; do
  library+=(-l "$file")
done
timeout 60 iverilog -g2005 -DFUNCTIONAL -s infl_xcheck_tb -o "$out/xcheck.vvp" \
  "$root/tb/infl_xcheck_tb.v" "$out/infl_xcheck.v" "${library[@]}" >"$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out, see $out/compile.log"
[ $status -eq 0 ] || { grep -v "sorry: ifnone" "$out/compile.log" | head -20 >&2; fail "iverilog failed ($status), see $out/compile.log"; }

# simulate
echo "xcheck: simulating${case_name:+ with case $case_name}"
timeout "$time_limit" vvp -n "$out/xcheck.vvp" "${plusargs[@]}" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "vvp failed ($status)"
grep -q "^XCHECK FAIL" "$out/sim.log" && fail "X or value error on an output after reset"
grep -q "^XCHECK PASS$" "$out/sim.log" || fail "simulation ended without a result"

echo "xcheck: PASS in $((SECONDS - start)) s"
