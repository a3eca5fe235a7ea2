#!/bin/bash
# Cell count by level and unit
#
# Usage: scripts/count_cells.sh OUTDIR [SCAN_OFFSETS...]
# Maps each level to the slow library with Yosys and writes one stat report a
# level and a table of cells by unit. The top's own total leaves out the lane
# instances, which are counted at their own level.
set -euo pipefail

out=${1:?usage: count_cells.sh OUTDIR [SCAN_OFFSETS...]}
shift
offsets=("${@:-4}")
mkdir -p "$out"
root=$(cd "$(dirname "$0")/.." && pwd)
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
[ -f "$liberty" ] || { echo "count_cells: missing $liberty" >&2; exit 1; }
export TMPDIR=/tmp

macros=$(echo $(ls $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_{2048x64,512x16}_c2_bm_bist_slow_1p08V_125C.lib))
package=$root/rtl/infl_pkg.sv
common=$(echo $(ls "$root"/rtl/common/*.sv))
lane=$(echo $(ls "$root"/rtl/lane/*.sv))
top=$(echo $(ls "$root"/rtl/top/*.sv))

# map one level and report its units
map_level() {
  local name=$1 top_module=$2 options=$3 files=$4
  echo "count_cells: mapping $name"
  yosys -q -l "$out/$name.log" -p "
    read_liberty -lib $liberty $macros
    read_slang --keep-hierarchy --top $top_module $options $files
    hierarchy -top $top_module
    synth -top $top_module
    dfflibmap -liberty $liberty
    abc -D 11430 -liberty $liberty
    opt_clean
    tee -q -o $out/$name.stat.txt stat -liberty $liberty
  " >/dev/null
  python3 - "$out/$name.stat.txt" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read().split("=== design hierarchy ===")[0]
blocks = re.split(r"^=== (\S+) ===$", text, flags=re.M)
if len(blocks) < 3:
    sys.exit("count_cells: no module sections in " + sys.argv[1])
print(f"  {'module':40s} {'cells':>8s} {'flops':>7s}")
totals = {"lane": [0, 0], "own": [0, 0]}
for name, body in zip(blocks[1::2], blocks[2::2]):
    cells = re.search(r"^\s+(\d+)\s+[0-9.E+]*\s*cells$", body, re.M)
    if cells is None:
        cells = re.search(r"Number of cells:\s+(\d+)", body)
    flops = sum(int(m.group(1)) for m in re.finditer(r"^\s+(\d+)\s+[0-9.E+]*\s*sg13g2_s?df\w+$", body, re.M))
    if cells is None:
        continue
    print(f"  {name:40s} {int(cells.group(1)):8d} {flops:7d}")
    share = "lane" if ".u_lane" in name else "own"
    totals[share][0] += int(cells.group(1))
    totals[share][1] += flops
print(f"  {'total without lane instances':40s} {totals['own'][0]:8d} {totals['own'][1]:7d}")
if totals["lane"][0]:
    print(f"  {'four lane instances':40s} {totals['lane'][0]:8d} {totals['lane'][1]:7d}")
PYTHON
}

map_level infl_lane infl_lane "" "$package $common $lane"
for scan in "${offsets[@]}"; do
  map_level "infl_scan$scan" infl "-G SCAN_OFFSETS=$scan" "$package $common $lane $top"
done
echo "count_cells: reports in $out"
