#!/usr/bin/env python3
# Top floorplan
"""Size the top's strip and write its floorplan geometry.

The four lanes sit in one row, west to east, upright, with plain channels
between them. The top's own logic fills a west region (ingress, scanner,
dispatcher, resolver, register port, resets, clock root) and an east region
(merger and CRC combiner), each sized from its synthesized area at the target
utilization over the full height. A corridor along the south edge, under the
lanes, carries the clock trunk.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import geometry  # noqa: E402

LANES = 4
CHANNEL = 40.0
CORRIDOR = 30.0
UTILIZATION = 0.52
# Movable area at global placement over the area estimated from synthesis: tie cells on
# the scan flops' unused resets, port and scan buffers and the placer's first repair.
# Measured at 818,573 um2 against 721,606 um2 (top at commit fd1594e); without it the
# regions filled to 59% and the routability-driven placer did not converge.
PLACEMENT_GROWTH = 1.134
MIN_REGION = 60.0
DIE_MARGIN_X = 4.80
DIE_MARGIN_Y = 3.78

# Units of the east region, by module; everything else is west
EAST_UNITS = ("infl_merger", "infl_crc_combiner")


def unit_areas(stat):
    """Area of each top-level unit, from the report's hierarchy list."""
    text = stat.read_text()
    start = text.rfind("=== design hierarchy ===")
    if start < 0:
        geometry.fail(f"no design hierarchy in {stat}")
    areas = {}
    for count, area, module, instance in re.findall(r"^\s+(\d+)\s+([\d.E+]+)\s+(infl_\w+)\$infl\.(\w+)\s*$", text[start:], re.M):
        areas[module] = float(area)
    return areas


def main():
    parser = argparse.ArgumentParser(description="top floorplan")
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--lane-lef", required=True, type=Path)
    parser.add_argument("--synth-stat", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--die-width", type=float,
                        help="the outline declared at RTL freeze: keep this die width, and share the regions' "
                             "width in the proportion that their areas give")
    arguments = parser.parse_args()

    lane_w, lane_h = geometry.macro_size(arguments.lane_lef, "infl_lane")
    site_w, row_h = geometry.site_size(arguments.platform / "lef" / "sg13g2_stdcell.lef")
    cell_area, detail = geometry.placed_cell_area(arguments.synth_stat, arguments.platform)
    print(f"top.py: {detail}")
    cell_area *= PLACEMENT_GROWTH
    print(f"top.py: {cell_area:.0f} um2 expected at placement")

    # Split the top's area between the regions by unit
    units = unit_areas(arguments.synth_stat)
    east_share = sum(a for m, a in units.items() if m.startswith(EAST_UNITS)) / max(sum(units.values()), 1.0)
    print(f"top.py: east region holds {east_share:.2f} of the top's logic")

    core_h = geometry.snap_up(lane_h + CORRIDOR, row_h)
    west_w = geometry.snap_up(max(MIN_REGION, cell_area * (1 - east_share) / UTILIZATION / core_h), site_w)
    east_w = geometry.snap_up(max(MIN_REGION, cell_area * east_share / UTILIZATION / core_h), site_w)
    # Keep channels within their limit on the site grid, where place_macro puts the lanes
    channel = geometry.snap(CHANNEL - site_w / 2, site_w)
    row_w = LANES * lane_w + (LANES - 1) * channel
    core_w = geometry.snap_up(west_w + row_w + east_w, site_w)
    if arguments.die_width:
        # The outline is frozen: the regions share what the declared die leaves
        derived = core_w
        core_w = round(arguments.die_width - 2 * DIE_MARGIN_X, 2)
        regions = core_w - row_w
        west_w = geometry.snap(regions * west_w / (west_w + east_w), site_w)
        print(f"top.py: core width {core_w:.2f} um as declared (the area alone gives {derived:.2f})")
    east_w = core_w - west_w - row_w

    core_x0, core_y0 = DIE_MARGIN_X, DIE_MARGIN_Y
    core_x1, core_y1 = core_x0 + core_w, core_y0 + core_h
    die_w, die_h = core_x1 + DIE_MARGIN_X, core_y1 + DIE_MARGIN_Y
    lane_y = geometry.snap(core_y1 - lane_h, 0.01)
    print(f"top.py: die {die_w:.2f} x {die_h:.2f} um, west {west_w:.1f} um, east {east_w:.1f} um")

    slots = []
    x = geometry.snap(core_x0 + west_w, site_w)
    for index in range(LANES):
        slots.append((index, round(x, 2), lane_y))
        x += lane_w + channel
    channels = [(slots[k][1] + lane_w, lane_y, slots[k + 1][1], core_y1) for k in range(LANES - 1)]

    makefile = [
        "# Top outline, written by flow/floorplan/top.py",
        f"export DIE_AREA = 0 0 {die_w:.2f} {die_h:.2f}",
        f"export CORE_AREA = {core_x0:.2f} {core_y0:.2f} {core_x1:.2f} {core_y1:.2f}",
        "",
    ]
    tcl = [
        "# Top floorplan geometry, written by flow/floorplan/top.py",
        "",
        "set ::infl_fp(level) infl",
        "set ::infl_fp(lane_master) infl_lane",
        f"set ::infl_fp(core) {{{core_x0:.2f} {core_y0:.2f} {core_x1:.2f} {core_y1:.2f}}}",
        f"set ::infl_fp(west) {{{core_x0:.2f} {core_y0:.2f} {core_x0 + west_w:.2f} {core_y1:.2f}}}",
        f"set ::infl_fp(east) {{{core_x1 - east_w:.2f} {core_y0:.2f} {core_x1:.2f} {core_y1:.2f}}}",
        f"set ::infl_fp(corridor) {{{core_x0:.2f} {core_y0:.2f} {core_x1:.2f} {lane_y:.2f}}}",
        "set ::infl_fp(lane_slots) {",
    ]
    tcl += [f"  {{{index} {x:.2f} {y:.2f} R0}}" for index, x, y in slots]
    tcl += ["}", "set ::infl_fp(channels) {"]
    tcl += [f"  {{{a:.2f} {b:.2f} {c:.2f} {d:.2f}}}" for a, b, c, d in channels]
    tcl += [
        "}",
        "set ::infl_fp(side_layers) {Metal3 Metal5}",
        "set ::infl_fp(south_layers) {Metal2 Metal4}",
        "",
    ]
    geometry.write_if_changed(arguments.out / "floorplan.mk", "\n".join(makefile))
    geometry.write_if_changed(arguments.out / "floorplan.tcl", "\n".join(tcl))


if __name__ == "__main__":
    main()
