#!/usr/bin/env python3
# Lane floorplan
"""Size the lane's outline and write its floorplan geometry.

Four store banks sit in two rows, the north row upright with its pins facing
south and the south row mirrored with its pins facing north. The logic band
runs between them across the full width, and the table SRAM sits at its
middle. A column of rows beside each bank, on the west and east
edges, joins the band and widens the lane towards a square. The band is made
tall enough to put the synthesized standard cells, with their scan flops, at the
target utilization of the core less macros and halos. Writes floorplan.mk (die
and core) and floorplan.tcl (the slots, keep-outs, scan regions and pin windows
that the Tcl hooks use).
"""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import geometry  # noqa: E402

BANK = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
TABLE = "RM_IHPSG13_1P_512x16_c2_bm_bist"

UTILIZATION = 0.52
HALO = 20.0          # keep-out on the band side of every macro
BANK_GAP = 30.0      # between the two banks of a row; the south pins enter here
COLUMN = 122.0       # rows beside each bank, on the west and east edges
SCAN_STRIP = 50.0    # width of the scan serpentine's strips in the band
DIE_MARGIN_X = 4.80  # die to core, ten sites
DIE_MARGIN_Y = 3.78  # die to core, one row
PIN_INSET = 10.0     # ring pins keep this far inside the band


def main():
    parser = argparse.ArgumentParser(description="lane floorplan")
    parser.add_argument("--platform", required=True, type=Path)
    parser.add_argument("--synth-stat", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cell-area", type=float, help="standard-cell area in um2, in place of the report's")
    parser.add_argument("--die-height", type=float,
                        help="the outline declared at RTL freeze: keep this die height, and size the band from it")
    arguments = parser.parse_args()

    bank_w, bank_h = geometry.macro_size(arguments.platform / "lef" / f"{BANK}.lef", BANK)
    table_w, table_h = geometry.macro_size(arguments.platform / "lef" / f"{TABLE}.lef", TABLE)
    site_w, row_h = geometry.site_size(arguments.platform / "lef" / "sg13g2_stdcell.lef")

    # Measure the logic to be placed
    if arguments.cell_area:
        cell_area = arguments.cell_area
        print(f"lane.py: standard-cell area {cell_area:.0f} um2 as given")
    else:
        cell_area, detail = geometry.placed_cell_area(arguments.synth_stat, arguments.platform)
        print(f"lane.py: {detail}")

    # Size the band for the target utilization
    side = COLUMN + HALO
    core_w = geometry.snap_up(2 * bank_w + BANK_GAP + 2 * side, site_w)
    table_keepout = (table_w + 2 * HALO) * (table_h + 2 * HALO)
    columns = 4 * COLUMN * bank_h
    band_free = cell_area / UTILIZATION - columns
    band_h = (band_free + table_keepout) / core_w
    core_h = geometry.snap_up(2 * bank_h + 2 * HALO + band_h, row_h)
    if arguments.die_height:
        # The outline is frozen: the band takes what the declared die leaves
        derived = core_h
        core_h = round(arguments.die_height - 2 * DIE_MARGIN_Y, 2)
        if abs(core_h / row_h - round(core_h / row_h)) > 1e-6:
            sys.exit(f"lane.py: die height {arguments.die_height} leaves a core off the row grid")
        print(f"lane.py: core height {core_h:.2f} um as declared (the area alone gives {derived:.2f})")
    band_h = core_h - 2 * bank_h - 2 * HALO
    print(f"lane.py: core {core_w:.2f} x {core_h:.2f} um, band {band_h:.1f} um tall")

    core_x0 = DIE_MARGIN_X
    core_y0 = DIE_MARGIN_Y
    core_x1 = core_x0 + core_w
    core_y1 = core_y0 + core_h
    die_w = core_x1 + DIE_MARGIN_X
    die_h = core_y1 + DIE_MARGIN_Y

    # Banks: south row mirrored, north row upright, both flush with the core
    west_x = geometry.snap(core_x0 + side, site_w)
    east_x = geometry.snap(core_x1 - side - bank_w, site_w)
    south_y = core_y0
    north_y = geometry.snap(core_y1 - bank_h, 0.01)
    banks = [
        ("south_west", west_x, south_y, "MX"),
        ("south_east", east_x, south_y, "MX"),
        ("north_west", west_x, north_y, "R0"),
        ("north_east", east_x, north_y, "R0"),
    ]

    # Band between the halos, table at its middle. Against the north halo the table
    # and its keep-out covered the banks' pins above it, which then reached the band
    # only along the halo strip, and global routing overflowed there (run "Closure 1").
    band_y0 = south_y + bank_h + HALO
    band_y1 = north_y - HALO
    table_x = geometry.snap(core_x0 + (core_w - table_w) / 2, site_w)
    table_y = geometry.snap(band_y0 + (band_y1 - band_y0 - table_h) / 2, 0.01)

    # Keep-outs: halos on the band side and between each bank and its column, and
    # the gap between the banks of a row. The halo strips across the columns stay
    # open, so that each column joins the band.
    west_column = core_x0 + COLUMN
    east_column = core_x1 - COLUMN
    keepouts = [
        ("halo_south", west_column, south_y + bank_h, east_column, band_y0),
        ("halo_north", west_column, band_y1, east_column, north_y),
        ("halo_table", table_x - HALO, table_y - HALO, table_x + table_w + HALO, table_y + table_h + HALO),
    ]
    for row, y0, y1 in (("south", core_y0, south_y + bank_h), ("north", north_y, core_y1)):
        keepouts += [
            (f"side_{row}_west", west_column, y0, west_x, y1),
            (f"gap_{row}", west_x + bank_w, y0, east_x, y1),
            (f"side_{row}_east", east_x + bank_w, y0, east_column, y1),
        ]

    # Scan regions, in chain order: the band in upright strips from west to east,
    # with each column visited from the band's end strip beside it
    strips = max(1, round((core_x1 - core_x0) / SCAN_STRIP))
    scan_regions = [
        ("column_south_west", core_x0, core_y0, west_column, band_y0, "south", 0),
        ("column_north_west", core_x0, band_y1, west_column, core_y1, "north", 0),
        ("column_south_east", east_column, core_y0, core_x1, band_y0, "south", strips - 1),
        ("column_north_east", east_column, band_y1, core_x1, core_y1, "north", strips - 1),
    ]

    free = geometry.free_area((core_x0, core_y0, core_x1, core_y1),
                              [(x, y, x + bank_w, y + bank_h) for _, x, y, _ in banks]
                              + [(table_x, table_y, table_x + table_w, table_y + table_h)]
                              + [k[1:] for k in keepouts])
    print(f"lane.py: free area {free:.0f} um2, utilization {cell_area / free:.3f}")

    makefile = [
        "# Lane outline, written by flow/floorplan/lane.py",
        f"export DIE_AREA = 0 0 {die_w:.2f} {die_h:.2f}",
        f"export CORE_AREA = {core_x0:.2f} {core_y0:.2f} {core_x1:.2f} {core_y1:.2f}",
        "",
    ]

    tcl = [
        "# Lane floorplan geometry, written by flow/floorplan/lane.py",
        "",
        f"set ::infl_fp(level) infl_lane",
        f"set ::infl_fp(utilization) {UTILIZATION}",
        f"set ::infl_fp(cell_area) {cell_area:.1f}",
        f"set ::infl_fp(free_area) {free:.1f}",
        f"set ::infl_fp(core) {{{core_x0:.2f} {core_y0:.2f} {core_x1:.2f} {core_y1:.2f}}}",
        f"set ::infl_fp(band) {{{core_x0:.2f} {band_y0:.2f} {core_x1:.2f} {band_y1:.2f}}}",
        f"set ::infl_fp(halo) {HALO}",
        f"set ::infl_fp(bank_master) {BANK}",
        f"set ::infl_fp(table_master) {TABLE}",
        "set ::infl_fp(bank_slots) {",
    ]
    for name, x, y, orient in banks:
        tcl.append(f"  {{{name} {x:.2f} {y:.2f} {orient}}}")
    tcl += [
        "}",
        f"set ::infl_fp(table_slot) {{table {table_x:.2f} {table_y:.2f} R0}}",
        "set ::infl_fp(keepouts) {",
    ]
    for name, x0, y0, x1, y1 in keepouts:
        tcl.append(f"  {{{name} {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f}}}")
    pin_y0 = band_y0 + PIN_INSET
    pin_y1 = band_y1 - PIN_INSET
    tcl += [
        "}",
        f"set ::infl_fp(ring_pins) {{{pin_y0:.2f} {pin_y1:.2f}}}",
        "set ::infl_fp(ring_layers) {Metal3 Metal5}",
        f"set ::infl_fp(south_pins) {{{west_x + bank_w + 2:.2f} {east_x - 2:.2f}}}",
        "set ::infl_fp(south_layers) {Metal4}",
        f"set ::infl_fp(scan_band) {{{core_x0:.2f} {band_y0:.2f} {core_x1:.2f} {band_y1:.2f} {strips}}}",
        "set ::infl_fp(scan_columns) {",
    ]
    for name, x0, y0, x1, y1, side_name, strip in scan_regions:
        tcl.append(f"  {{{name} {x0:.2f} {y0:.2f} {x1:.2f} {y1:.2f} {side_name} {strip}}}")
    tcl += ["}", ""]

    geometry.write_if_changed(arguments.out / "floorplan.mk", "\n".join(makefile))
    geometry.write_if_changed(arguments.out / "floorplan.tcl", "\n".join(tcl))


if __name__ == "__main__":
    main()
