#!/usr/bin/env python3
# Derived ihp-sg13g2 platform
"""Derive the project's copy of the ORFS ihp-sg13g2 platform.

The copy lives under build/platform/ihp-sg13g2. Every stock file is linked
unchanged, and the kit's SRAM views that the stock platform lacks are linked
beside them. Four files are written afresh, and each only tightens or removes
what the stock platform allows:

RM_*.lib        SRAM timing views whose output capacitance limit is written in
                farads under a picofarad unit (6.4e-14), restated as 0.064 pF,
                the value that the kit's other SRAM views carry
config.mk       includes the stock config.mk, then adds the don't-use list,
                the clock-tree cell lists, the routing-layer limit of each
                level and the setup margin of each stage
setRC.tcl       the layer RC table of each level, chosen by DESIGN_NAME, also
                written as rc_table.csv, correlated to OpenRCX on that level's
                routed block
make_tracks.tcl tracks on the standard cells' grid
fastroute.tcl   routing layers of the level and a uniform adjustment
route_adjustments.tcl  heavier adjustments on the thin layers, for global routing only

Cell lists are found by querying the slow Liberty, and layer data by reading
the technology LEF, so that a new kit release is picked up as it stands.
"""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

# Setup margin that timing repair keeps at each stage of each level, in ns: the slack
# that the stage may still lose before extraction after routing. Each is the sum of
# its parts (clock skew and insertion spread, hold delay cells, wire estimate), derived
# in the implementation flow, "Stage margins".
SETUP_MARGINS = {
    "infl_lane": {"place": 1.95, "cts": 0.90, "grt": 0.15},
    "infl": {"place": 1.95, "cts": 1.10, "grt": 0.90},
}

# Layer R (kohm/um) and C (pF/um) of each level: OpenRCX's RC segments on each layer
# of that level's routed block, their resistance and capacitance summed over the
# databases that the entry names and divided by their length (scripts/rc_correlation.py).
# make rc-fit writes each entry. The stock table was 1.5 to 5.8 times the lane's
# extracted resistance on Metal2 to Metal5. The lane's dense wiring carries about half
# as much again capacitance a micron as the top's on Metal5, so each level has its own
# values. Layers that a level does not route on keep the LEF's values.
CORRELATED = {
    "infl_lane": {
        # Written by scripts/rc_correlation.py --refit (make rc-fit)
        "source": "OpenRCX segments of routed infl_lane, runs Lane 5 and Lane 6 (final databases), 1.80 to 2.46 m of wire a layer (make rc-fit)",
        "layers": {
            "Metal2": (4.558e-04, 1.481e-04),
            "Metal3": (4.500e-04, 1.766e-04),
            "Metal4": (4.380e-04, 1.704e-04),
            "Metal5": (4.409e-04, 1.843e-04),
        },
    },
    "infl": {
        # Written by scripts/rc_correlation.py --refit (make rc-fit)
        "source": "OpenRCX segments of routed infl, runs Mend 3 and Mend 4, 0.03 to 1.90 m of wire a layer (make rc-fit)",
        "layers": {
            "Metal2": (4.552e-04, 1.463e-04),
            "Metal3": (4.508e-04, 1.674e-04),
            "Metal4": (4.376e-04, 1.529e-04),
            "Metal5": (4.421e-04, 1.315e-04),
            "TopMetal1": (1.108e-05, 1.363e-04),
        },
    },
}

# Share of each layer's global-routing capacity kept back for the detailed router, by
# level. The lane keeps back less of Metal2 and Metal3: every wire between the band and
# a column crosses the column's 146 um neck beside its bank, and at 0.65 and 0.50 its
# global routing overflowed there by one track a tile (run "Closure 2", 43 overflows);
# at 0.55 and 0.45 the same database routes with none, at the same share of each layer
# in use (runs/closure_3.rst). It also keeps back 5% of Metal4 and Metal5, which carry
# no pin access: at 15% the neck overflowed again on run "Mend 4" (63, 33 of them on
# Metal4, after 60 rounds), and at 5% the same database routed with none after 5.
ROUTE_ADJUSTMENTS = {
    "infl_lane": {
        "Metal1": 0.65,
        "Metal2": 0.55,
        "Metal3": 0.45,
        "Metal4": 0.05,
        "Metal5": 0.05,
    },
    "infl": {
        "Metal1": 0.65,
        "Metal2": 0.65,
        "Metal3": 0.5,
        "Metal4": 0.15,
        "Metal5": 0.15,
        "TopMetal1": 0.15,
        "TopMetal2": 0.15,
    },
}

# Top routing layer of each level, and the supply layer above it
LEVEL_LAYERS = {
    "infl_lane": ("Metal5", "TopMetal1"),
    "infl": ("TopMetal1", "TopMetal2"),
}

# Files written here, never linked from the stock platform
WRITTEN = {"config.mk", "setRC.tcl", "make_tracks.tcl", "fastroute.tcl", "route_adjustments.tcl"}

# View folders that receive the kit's extra SRAM views
VIEW_KINDS = {"lef": ".lef", "lib": ".lib", "gds": ".gds", "verilog": ".v", "cdl": ".cdl"}


def report(message):
    print(f"derive_platform: {message}", flush=True)


def fail(message):
    print(f"derive_platform: error: {message}", file=sys.stderr)
    sys.exit(1)


def liberty_cells(path):
    names = re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", path.read_text(), re.M)
    if not names:
        fail(f"no cells read from {path}")
    return names


def drive(name):
    match = re.search(r"_(\d+)$", name)
    return int(match.group(1)) if match else 0


def lef_layers(path):
    layers = {}
    text = path.read_text()
    for block in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = block.group(1), block.group(2)
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        values = {}
        for key, pattern in [
            ("direction", r"DIRECTION\s+(\S+)"),
            ("pitch", r"PITCH\s+([\d.]+)"),
            ("width", r"^\s*WIDTH\s+([\d.]+)\s*;"),
            ("rpersq", r"RESISTANCE\s+RPERSQ\s+([\d.Ee+-]+)"),
            ("cpersq", r"CPERSQDIST\s+([\d.Ee+-]+)"),
            ("edge", r"EDGECAPACITANCE\s+([\d.Ee+-]+)"),
        ]:
            found = re.search(pattern, body, re.M)
            if found is None:
                fail(f"{path}: layer {name} has no {key}")
            values[key] = found.group(1) if key == "direction" else float(found.group(1))
        layers[name] = values
    if not layers:
        fail(f"no routing layers read from {path}")
    return layers


def site_size(path, site):
    found = re.search(rf"SITE\s+{site}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", path.read_text(), re.S)
    if found is None:
        fail(f"site {site} not found in {path}")
    return float(found.group(1)), float(found.group(2))


def stock_rc(path):
    layers = {}
    wires = {}
    text = path.read_text()
    for name, res, cap in re.findall(
            r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text):
        layers[name] = (float(res), float(cap))
    for kind, res, cap in re.findall(
            r"set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text):
        wires[kind] = (float(res), float(cap))
    vias = re.findall(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", text)
    if not layers or len(wires) != 2:
        fail(f"stock RC table not read from {path}")
    return layers, wires, vias


def link_tree(stock, out, kit_sram):
    # The stock platform first, then the kit's SRAM views that it does not carry
    views = {}
    for entry in sorted(stock.iterdir()):
        if entry.name in WRITTEN:
            continue
        if entry.is_dir() and entry.name in VIEW_KINDS:
            for item in sorted(entry.iterdir()):
                views[(entry.name, item.name)] = item
        else:
            link(entry, out / entry.name)
    added = 0
    for kind, suffix in VIEW_KINDS.items():
        source = kit_sram / kind
        if not source.is_dir():
            fail(f"kit SRAM folder {source} missing")
        for item in sorted(source.iterdir()):
            if item.name.endswith(suffix) and (kind, item.name) not in views:
                views[(kind, item.name)] = item
                added += 1

    # Restate SRAM capacitance limits written in farads, which read as zero and stop
    # the resizer (RSZ-0169); link every other view unchanged
    restated = 0
    for (kind, name), source in sorted(views.items()):
        (out / kind).mkdir(exist_ok=True)
        target = out / kind / name
        if kind == "lib" and name.startswith("RM_") and name.endswith(".lib"):
            text = source.read_text()
            fixed = re.sub(r'max_capacitance(\s*):(\s*)"?([0-9.]+[eE]-1[0-9])"?',
                           lambda m: f"max_capacitance{m.group(1)}:{m.group(2)}{float(m.group(3)) * 1e12:g}", text)
            if fixed != text:
                write_text(target, fixed)
                restated += 1
                report(f"restated capacitance limit of {name}")
                continue
        link(source, target)
    report(f"linked stock platform and {added} kit SRAM views")
    report(f"{restated} SRAM views restated")


def write_text(path, text):
    """Write a file only when its content changes, so that make redoes only the
    stages whose inputs changed."""
    if path.is_symlink():
        path.unlink()
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def link(source, target):
    if target.is_symlink() or target.exists():
        if target.is_symlink() and os.readlink(target) == str(source):
            return
        target.unlink()
    target.symlink_to(source)


def write_config(out, cells):
    delay = sorted(c for c in cells if c.startswith("sg13g2_dlygate"))
    clock_buffers = sorted((c for c in cells if re.fullmatch(r"sg13g2_buf_\d+", c) and drive(c) >= 2), key=drive)
    clock_inverters = sorted((c for c in cells if re.fullmatch(r"sg13g2_inv_\d+", c) and drive(c) >= 2), key=drive)
    if not delay or not clock_buffers or not clock_inverters:
        fail("delay, clock buffer or clock inverter cells missing from the Liberty")
    lines = [
        "# Derived ihp-sg13g2 platform, written by flow/platform/derive_platform.py",
        "",
        "include $(FLOW_HOME)/platforms/ihp-sg13g2/config.mk",
        "",
        "# Delay cells serve hold repair only, which lifts this for its own step",
        f"export INFL_DELAY_CELLS = {' '.join(delay)}",
        "export DONT_USE_CELLS += $(INFL_DELAY_CELLS)",
        "",
        "# Clock trees on buffers and inverters of drive 2 and above",
        f"export CTS_BUF_LIST = {' '.join(clock_buffers)}",
        f"export INFL_CLOCK_INVERTERS = {' '.join(clock_inverters)}",
        f"export CTS_BUF_CELL = {clock_buffers[0]}",
        "",
        "# Routing layers of each level",
        "export MIN_ROUTING_LAYER = Metal2",
    ]
    for index, (level, (top, supply)) in enumerate(LEVEL_LAYERS.items()):
        keyword = "ifeq" if index == 0 else "else ifeq"
        lines += [
            f"{keyword} ($(DESIGN_NAME),{level})",
            f"export MAX_ROUTING_LAYER = {top}",
            f"export INFL_SUPPLY_LAYER = {supply}",
        ]
    lines += [
        "else",
        "$(error derived platform: no routing-layer limit for design $(DESIGN_NAME))",
        "endif",
        "",
        "# Setup margin of each stage in ns",
    ]
    for index, (level, margins) in enumerate(SETUP_MARGINS.items()):
        lines.append(f"{'ifeq' if index == 0 else 'else ifeq'} ($(DESIGN_NAME),{level})")
        for stage, margin in margins.items():
            lines.append(f"export INFL_SETUP_MARGIN_{stage.upper()} = {margin:.2f}")
    lines += [
        "else",
        "$(error derived platform: no setup margins for design $(DESIGN_NAME))",
        "endif",
        "",
    ]
    write_text(out / "config.mk", "\n".join(lines))
    report(f"don't-use adds {len(delay)} delay cells; clock buffers {' '.join(clock_buffers)}")


def level_rows(level, layers, stock_layers):
    rows = []
    fitted = CORRELATED[level]
    for name, data in layers.items():
        width = data["width"]
        # Per unit length from the LEF: sheet resistance over width, and area
        # plus both edges' capacitance to substrate (coupling left out)
        lef_res = data["rpersq"] / width / 1000.0
        lef_cap = data["cpersq"] * width + 2.0 * data["edge"]
        if name in fitted["layers"]:
            res, cap = fitted["layers"][name]
            source = fitted["source"]
        elif name in stock_layers and stock_layers[name][1] > 1e-6:
            res, cap = stock_layers[name]
            source = "stock platform correlation (aes, gcd, ibex, riscv32i, spi)"
        elif name in stock_layers:
            res, cap = stock_layers[name][0], lef_cap
            source = "stock correlation resistance, LEF capacitance (stock value is a placeholder)"
        else:
            res, cap = lef_res, lef_cap
            source = "technology LEF at minimum width"
        rows.append((name, res, cap, lef_res, lef_cap, source))
    return rows


# Via resistance in kohm a cut, as OpenRCX extracts it with the kit's rules on every
# routed database of runs "Lane 5", "Lane 6", "Top 10" and "Top 11"
# (scripts/rc_correlation.py prints it). The stock table gives a tenth of it, and vias
# hold most of a net's resistance at the top (7.1 of 8.3 Mohm on run "Top 11").
# TopVia2 carries no signal and keeps the stock value.
VIA_RESISTANCE = {"Via1": 20.0e-3, "Via2": 20.0e-3, "Via3": 20.0e-3, "Via4": 20.0e-3, "TopVia1": 4.0e-3}


def write_rc(out, layers, stock_layers, wires, vias):
    if set(CORRELATED) != set(LEVEL_LAYERS):
        fail(f"RC tables for {sorted(CORRELATED)} but routing layers for {sorted(LEVEL_LAYERS)}")
    tables = {level: level_rows(level, layers, stock_layers) for level in LEVEL_LAYERS}
    missing = set(VIA_RESISTANCE) - {via for via, _ in vias}
    if missing:
        fail(f"no stock via resistance for {sorted(missing)}")
    vias = [(via, f"{VIA_RESISTANCE[via]:.1E}" if via in VIA_RESISTANCE else res) for via, res in vias]

    with open(out / "rc_table.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "layer", "r_kohm_per_um", "c_pf_per_um", "lef_r_kohm_per_um", "lef_c_pf_per_um",
                         "source"])
        for level, rows in tables.items():
            for row in rows:
                writer.writerow([level, row[0], f"{row[1]:.6E}", f"{row[2]:.6E}", f"{row[3]:.6E}", f"{row[4]:.6E}",
                                 row[5]])

    # Both levels keep the stock wire estimates, since the stage margins were measured with them
    lines = [
        "# Layer RC, written by flow/platform/derive_platform.py (sources in rc_table.csv)",
        "",
        "# Choose the table of the level",
        "if {![info exists ::env(DESIGN_NAME)]} {",
        "  error \"setRC.tcl: DESIGN_NAME is not set, so the level's layer RC is not known\"",
        "}",
        "switch -exact -- $::env(DESIGN_NAME) {",
    ]
    for level, rows in tables.items():
        lines.append(f"  {level} {{")
        for name, res, cap, _, _, source in rows:
            lines.append(f"    # {source}")
            lines.append(f"    set_layer_rc -layer {name} -resistance {res:.6E} -capacitance {cap:.6E}")
        lines += [
            "",
            "    # Wire estimates before layers are assigned",
            f"    set_wire_rc -signal -resistance {wires['signal'][0]:.6E} -capacitance {wires['signal'][1]:.6E}",
            f"    set_wire_rc -clock -resistance {wires['clock'][0]:.6E} -capacitance {wires['clock'][1]:.6E}",
            "  }",
        ]
    lines += [
        "  default {",
        "    error \"setRC.tcl: no layer RC table for design $::env(DESIGN_NAME)\"",
        "  }",
        "}",
        "",
        "# Via resistance",
    ]
    for via, res in vias:
        lines.append(f"set_layer_rc -via {via} -resistance {res}")
    lines.append("")
    write_text(out / "setRC.tcl", "\n".join(lines))

    # Copy each level's table on its own, for make to track, so that a change to one
    # level's values redoes only that level's stages
    for level, rows in tables.items():
        copy = [f"# Layer RC of {level}, as setRC.tcl sets it", ""]
        copy += [f"set_layer_rc -layer {name} -resistance {res:.6E} -capacitance {cap:.6E}"
                 for name, res, cap, _, _, _ in rows]
        copy += [f"set_layer_rc -via {via} -resistance {res}" for via, res in vias]
        write_text(out / f"rc_{level}.tcl", "\n".join(copy) + "\n")
    report(f"RC tables for {', '.join(tables)}, {len(layers)} layers each")


def write_tracks(out, layers, site):
    site_width, row_height = site
    vertical = [d["pitch"] for d in layers.values() if d["direction"] == "VERTICAL" and not d["pitch"] > 1]
    horizontal = [d["pitch"] for d in layers.values() if d["direction"] == "HORIZONTAL" and not d["pitch"] > 1]
    x_pitch = min(vertical)
    y_pitch = min(horizontal)
    if abs(site_width / x_pitch - round(site_width / x_pitch)) > 1e-6:
        fail(f"site width {site_width} is not a multiple of the x pitch {x_pitch}")
    if abs(row_height / y_pitch - round(row_height / y_pitch)) > 1e-6:
        fail(f"row height {row_height} is not a multiple of the y pitch {y_pitch}")
    lines = [
        "# Routing tracks, written by flow/platform/derive_platform.py",
        "",
        "# Put the thin layers on the cells' grid in both directions, because the stock",
        "# tracks miss the pins and the router then spends its time on off-grid access.",
    ]
    for name, data in layers.items():
        if data["pitch"] > 1:
            continue
        lines.append(f"make_tracks {name} -x_offset 0.0 -x_pitch {x_pitch} -y_offset 0.0 -y_pitch {y_pitch}")
    lines += [
        "",
        "# Keep the stock tracks on the thick layers",
        "make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28",
        "make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0",
        "",
    ]
    write_text(out / "make_tracks.tcl", "\n".join(lines))
    report(f"tracks at {x_pitch} x {y_pitch} um on the thin layers")


def write_fastroute(out, layers):
    lines = [
        "# Global routing layers, written by flow/platform/derive_platform.py",
        "",
        "set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)",
        "set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3",
        "",
    ]
    write_text(out / "fastroute.tcl", "\n".join(lines))

    # The routability-driven placer reads fastroute.tcl too, and with the heavier
    # adjustments the top's placement did not converge, so global routing alone
    # takes them, from a hook of its own.
    lines = [
        "# Global routing adjustments, written by flow/platform/derive_platform.py",
        "",
        "# Reserve more of the crowded thin layers for the detailed router, whose time",
        "# goes mostly into Metal2 and Metal3 pin access; less above.",
        "set infl_layers [list " + " ".join(layers) + "]",
        "set infl_lowest [lsearch $infl_layers $::env(MIN_ROUTING_LAYER)]",
        "set infl_highest [lsearch $infl_layers $::env(MAX_ROUTING_LAYER)]",
        "set infl_adjustments [dict create " + " ".join(
            f"{level} {{" + " ".join(f"{k} {v}" for k, v in table.items()) + "}"
            for level, table in ROUTE_ADJUSTMENTS.items()) + "]",
        "if {![dict exists $infl_adjustments $::env(DESIGN_NAME)]} {",
        "  error \"route_adjustments.tcl: no layer adjustments for level $::env(DESIGN_NAME)\"",
        "}",
        "foreach layer [lrange $infl_layers $infl_lowest $infl_highest] {",
        "  set adjustment [dict get $infl_adjustments $::env(DESIGN_NAME) $layer]",
        "  set_global_routing_layer_adjustment $layer $adjustment",
        "}",
        "",
    ]
    write_text(out / "route_adjustments.tcl", "\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    pdk_root = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
    stock = flow_home / "platforms" / "ihp-sg13g2"
    kit_sram = pdk_root / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
    for path in (stock / "config.mk", stock / "setRC.tcl", kit_sram):
        if not path.exists():
            fail(f"{path} not found")
    report(f"stock platform {stock}")
    report(f"kit {kit_sram.parent}")

    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    link_tree(stock, out, kit_sram)

    cells = liberty_cells(stock / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib")
    layers = lef_layers(stock / "lef" / "sg13g2_tech.lef")
    site = site_size(stock / "lef" / "sg13g2_stdcell.lef", "CoreSite")
    stock_layers, wires, vias = stock_rc(stock / "setRC.tcl")

    write_config(out, cells)
    write_rc(out, layers, stock_layers, wires, vias)
    write_tracks(out, layers, site)
    write_fastroute(out, layers)
    report(f"platform written to {out}")


if __name__ == "__main__":
    main()
