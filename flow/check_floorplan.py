#!/usr/bin/env python3
# Floorplan and scan check
"""Hold a placed level and the flow's settings to the floorplan and scan targets.

Run with python3; the script starts itself again under 'openroad -python' to read
the database. Exits non-zero on any failure or on anything it can't read.
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    odb = None

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent / "scripts"))
import lef_straps  # noqa: E402
import supply_sources  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Targets of each level
TARGETS = {
    "infl_lane": {
        "top_layer": "Metal5",
        "supply_layer": "TopMetal1",
        "utilization": (0.50, 0.54),
        "halo": 19.9,
        "chains": {0: "clk", 1: "clk"},
        "die_area": 4.0e6,
        # A third of the wire that takes a drive-1 scan flop's output to its 0.30 pF limit
        "scan_net": 500.0,
    },
    "infl": {
        "top_layer": "TopMetal1",
        "supply_layer": "TopMetal2",
        "channel": (39.0, 40.0),
        "lanes": 4,
        "chains": {8: "clk", 9: "clk", 10: "reg_clk"},
        "lane_chains": 8,
        "die_area": 18.2e6,
        "aspect": (3.8, 4.2),
        # TopMetal2 straps, and the kit's wide-metal spacing between them (TM2.bR)
        "strap_width": 15.0,
        "strap_gap": 5.0,
        "supply_sources": Path(__file__).resolve().parents[1] / "signoff" / "infl_supply.toml",
    },
}


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail=""):
        status = "PASS" if ok else "FAIL"
        print(f"{status} {name}{': ' + detail if detail else ''}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def union_area(core, rects):
    xs = sorted({core[0], core[2]} | {min(max(r[i], core[0]), core[2]) for r in rects for i in (0, 2)})
    ys = sorted({core[1], core[3]} | {min(max(r[i], core[1]), core[3]) for r in rects for i in (1, 3)})
    covered = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                covered += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return covered


def box(block, b):
    return (microns(block, b.xMin()), microns(block, b.yMin()), microns(block, b.xMax()), microns(block, b.yMax()))


def covered(rect, rects):
    """Whether rect lies wholly inside the union of rects."""
    inside = [(max(r[0], rect[0]), max(r[1], rect[1]), min(r[2], rect[2]), min(r[3], rect[3]))
              for r in rects if r[0] < rect[2] and r[2] > rect[0] and r[1] < rect[3] and r[3] > rect[1]]
    area = (rect[2] - rect[0]) * (rect[3] - rect[1])
    return abs(union_area(rect, inside) - area) < 1e-3 * area


def load(path, platform, extra_lefs):
    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(db, str(path))
    else:
        raise SystemExit(f"check_floorplan: {path} is not an .odb")
    return db


def std_area(block):
    total = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        total += microns(block, master.getWidth()) * microns(block, master.getHeight())
    return total


def free_area(block):
    core = box(block, block.getCoreArea())
    blocked = [box(block, inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()]
    blocked += [box(block, b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return core_area - union_area(core, blocked), blocked


def pin_rects(block, bterm):
    rects = []
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            rects.append((shape.getTechLayer().getName(), box(block, shape)))
    return rects


def scan_sinks(net, depth=0):
    """Scan inputs, block scan pins and scan output ports that a net reaches through buffers."""
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if pin == "SCD" and master.getName().startswith("sg13g2_sdfrb"):
            found.append(("flop", inst))
        elif master.isBlock() and pin.startswith("scan_in"):
            found.append(("block", f"{inst.getName()}/{pin}"))
        elif pin == "A" and re.match(r"sg13g2_buf_\d+$", master.getName()) and depth < 16:
            out = inst.findITerm("X").getNet()
            if out is not None:
                found += scan_sinks(out, depth + 1)
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append(("port", bterm.getName()))
    return found


def trace_chain(block, port):
    """Follow a chain from its scan input port; returns (flops, where it ends)."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None, f"{port} missing or open"
    net = bterm.getNet()
    flops = []
    seen = set()
    while True:
        sinks = scan_sinks(net)
        if len(sinks) != 1:
            return flops, "open" if not sinks else f"a fork to {len(sinks)} scan inputs"
        kind, target = sinks[0]
        if kind != "flop":
            return flops, target
        if target.getName() in seen:
            return flops, "loop"
        seen.add(target.getName())
        flops.append(target)
        net = target.findITerm("Q").getNet()
        if net is None:
            return flops, "open"


def check_settings(check, level, build):
    config = build / "platform" / "ihp-sg13g2" / "config.mk"
    if not config.exists():
        check.item("settings: derived platform", False, f"{config} missing")
        return
    text = config.read_text()
    found = re.search(rf"\(\$\(DESIGN_NAME\),{level}\)\s*\nexport MAX_ROUTING_LAYER = (\S+)\s*\nexport INFL_SUPPLY_LAYER = (\S+)", text)
    top, supply = (found.group(1), found.group(2)) if found else (None, None)
    check.item("settings: top routing layer", top == TARGETS[level]["top_layer"], f"{top}")
    check.item("settings: supply layer", supply == TARGETS[level]["supply_layer"], f"{supply}")
    dont_use = re.search(r"INFL_DELAY_CELLS = (.*)", text)
    check.item("settings: delay cells barred outside hold repair",
               bool(dont_use) and "dlygate" in dont_use.group(1) and "$(INFL_DELAY_CELLS)" in text)
    buffers = re.search(r"CTS_BUF_LIST = (.*)", text)
    ok = bool(buffers) and all(re.fullmatch(r"sg13g2_buf_(\d+)", c) and int(c.split("_")[-1]) >= 2
                               for c in buffers.group(1).split())
    check.item("settings: clock buffers of drive 2 and above", ok, buffers.group(1) if buffers else "missing")


def check_layers(check, level, block):
    top = LAYERS.index(TARGETS[level]["top_layer"])
    supply = TARGETS[level]["supply_layer"]
    high = []
    supply_ok = True
    supply_seen = 0
    for bterm in block.getBTerms():
        rects = pin_rects(block, bterm)
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_seen += len(rects)
            supply_ok &= all(layer == supply for layer, _ in rects)
        else:
            high += [bterm.getName() for layer, _ in rects if layer in LAYERS and LAYERS.index(layer) > top]
    check.item("layers: signal pins within the top routing layer", not high, ", ".join(high[:5]))
    check.item(f"layers: supply pins on {supply}", supply_ok and supply_seen > 0, f"{supply_seen} shapes")
    wires = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            if not shape.isVia() and LAYERS.index(shape.getTechLayer().getName()) > top:
                wires.append(net.getName())
                break
    check.item("layers: no signal wire above the top routing layer", not wires, ", ".join(wires[:5]))


def check_outline(check, level, block=None, die=None):
    targets = TARGETS[level]
    die = die or box(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height
    check.item(f"outline: die area within {targets['die_area'] / 1e6:.1f} mm2", area <= targets["die_area"],
               f"{width:.2f} x {height:.2f} um, {area / 1e6:.3f} mm2")
    if "aspect" in targets:
        low, high = targets["aspect"]
        ratio = max(width, height) / min(width, height)
        check.item(f"outline: aspect ratio within {low:.1f} to {high:.1f}", low <= ratio <= high, f"{ratio:.2f}:1")


def scan_hops(check, level, block, chains):
    """Flop-to-flop scan nets: none may pass over a bank, and the longest is held to a bar."""
    banks = [box(block, i.getBBox()) for i in block.getInsts() if "2048x64" in i.getMaster().getName()]
    longest, where, crossing = 0.0, "", []
    for flops in chains:
        for source, sink in zip(flops, flops[1:]):
            a, b = box(block, source.getBBox()), box(block, sink.getBBox())
            ax, ay, bx, by = (a[0] + a[2]) / 2, (a[1] + a[3]) / 2, (b[0] + b[2]) / 2, (b[1] + b[3]) / 2
            length = abs(ax - bx) + abs(ay - by)
            if length > longest:
                longest, where = length, f"{source.getName()} to {sink.getName()}"
            span = (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))
            if any(span[0] < k[2] and span[2] > k[0] and span[1] < k[3] and span[3] > k[1] for k in banks):
                crossing.append(sink.getName())
    bar = TARGETS[level]["scan_net"]
    check.item("scan: no scan net between flops spans a bank", not crossing,
               f"{len(crossing)} nets{', first at ' + crossing[0] if crossing else ''}")
    check.item(f"scan: longest scan net between flops within {bar:.0f} um", 0 < longest <= bar,
               f"{longest:.1f} um, {where}")


def check_spares(check, block):
    """Spare groups: fixed, every input on a tie cell, every output open, about 1% of the logic."""
    spares = [i for i in block.getInsts() if re.fullmatch(r"spare_\d+_\w+", i.getName())]
    logic = [i for i in block.getInsts() if not i.getMaster().isBlock() and not i.getName().startswith("spare_")
             and not re.match(r"sg13g2_(buf|tie|fill|decap|antenna)", i.getMaster().getName())]
    gates = [i for i in spares if not i.getMaster().getName().startswith("sg13g2_tie")]
    share = len(gates) / max(1, len(logic))
    check.item("spares: spare gates about 1% of the logic cells", 0.009 <= share <= 0.012,
               f"{len(gates)} spare gates and {len(spares) - len(gates)} tie cells, {len(logic)} logic cells, {share:.2%}")
    loose = [i.getName() for i in spares if i.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    check.item("spares: fixed", not loose and bool(spares), f"{len(loose)} not fixed")
    untied, driven = [], []
    for inst in gates:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if iterm.isInputSignal():
                drivers = [t for t in (net.getITerms() if net else []) if t.isOutputSignal()]
                if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_tie"):
                    untied.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            elif iterm.isOutputSignal() and net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                driven.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check.item("spares: every input on a tie cell", not untied, ", ".join(untied[:5]) or f"{len(gates)} gates")
    check.item("spares: every output open", not driven, ", ".join(driven[:5]) or f"{len(gates)} gates")


def check_chains(check, level, block):
    targets = TARGETS[level]
    scan_flops = {i.getName() for i in block.getInsts() if i.getMaster().getName().startswith("sg13g2_sdfrb")}
    plain = [i.getName() for i in block.getInsts()
             if i.getMaster().isSequential() and not i.getMaster().getName().startswith(("sg13g2_s", "RM_"))
             and not i.getMaster().isBlock()]
    check.item("scan: every flop is a scan flop", not plain and bool(scan_flops),
               f"{len(scan_flops)} scan flops, {len(plain)} plain")
    chained = set()
    traced = []
    for index, clock in targets["chains"].items():
        flops, end = trace_chain(block, f"scan_in[{index}]")
        if flops is None:
            check.item(f"scan: chain {index}", False, end)
            continue
        names = [f.getName() for f in flops]
        chained.update(names)
        traced.append(flops)
        ok = end == f"scan_out[{index}]" and len(flops) > 0
        check.item(f"scan: chain {index} from scan_in to scan_out", ok, f"{len(flops)} flops, ends at {end}")
        last = names[-1] if names else ""
        check.item(f"scan: chain {index} does not end on a synchronizer's first stage",
                   not re.search(r"(^|[./])meta(\\?\[|_|\$|$)", last), last)
        roots = {clock_root(f.findITerm("CLK")) for f in flops}
        check.item(f"scan: chain {index} stays on {clock}", roots == {clock}, ", ".join(sorted(r or "?" for r in roots)))
    spares = {name for name in scan_flops if re.fullmatch(r"spare_\d+_flop", name)}
    missing = scan_flops - chained - spares
    check.item("scan: every scan flop is on a chain", not missing, f"{len(missing)} left out")
    check.item("scan: no spare flop is on a chain", not spares & chained,
               f"{len(spares & chained)} of {len(spares)} spare flops chained")
    check_spares(check, block)
    if "scan_net" in targets:
        scan_hops(check, level, block, traced)
    for index in range(targets.get("lane_chains", 0)):
        flops, end = trace_chain(block, f"scan_in[{index}]")
        lane = f"u_lane{index // 2}/scan_in[{index % 2}]"
        check.item(f"scan: chain {index} enters {lane}", end == lane and flops == [], f"reaches {end}")


def clock_root(iterm):
    for _ in range(32):
        net = iterm.getNet() if iterm else None
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_(buf|inv)_", master):
            iterm = inst.findITerm("A")
        elif "gcp" in master:
            iterm = inst.findITerm("CLK")
        else:
            return None
    return None


def check_lane(check, block, floorplan_block):
    targets = TARGETS["infl_lane"]
    die = box(block, block.getDieArea())
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    banks = [m for m in macros if "2048x64" in m.getMaster().getName()]
    tables = [m for m in macros if "512x16" in m.getMaster().getName()]
    check.item("macros: four banks and one table SRAM", len(banks) == 4 and len(tables) == 1,
               f"{len(banks)} banks, {len(tables)} tables")
    if len(banks) != 4 or len(tables) != 1:
        return
    boxes = {m.getName(): box(block, m.getBBox()) for m in macros}
    middle = (die[1] + die[3]) / 2
    north = [m for m in banks if boxes[m.getName()][1] > middle]
    south = [m for m in banks if boxes[m.getName()][1] < middle]
    check.item("macros: two banks in each row", len(north) == 2 and len(south) == 2)
    check.item("macros: north row upright (R0)", all(m.getOrient() == "R0" for m in north),
               ", ".join(m.getOrient() for m in north))
    check.item("macros: south row mirrored (MX)", all(m.getOrient() == "MX" for m in south),
               ", ".join(m.getOrient() for m in south))
    for m in macros:
        check.item(f"macros: {m.getName()} fixed", m.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                   m.getPlacementStatus())
    band_y0 = max(boxes[m.getName()][3] for m in south)
    band_y1 = min(boxes[m.getName()][1] for m in north)
    table = boxes[tables[0].getName()]
    check.item("macros: table SRAM in the band, upright", band_y0 < table[1] and table[3] <= band_y1
               and tables[0].getOrient() == "R0", f"{table[1]:.1f} to {table[3]:.1f}, {tables[0].getOrient()}")

    # Keep-outs on the band side of every macro
    blockages = [box(block, b.getBBox()) for b in block.getBlockages() if not b.isSoft()]
    halo = targets["halo"]
    for m in banks:
        b = boxes[m.getName()]
        strip = (b[0], b[3], b[2], b[3] + halo) if m in south else (b[0], b[1] - halo, b[2], b[1])
        check.item(f"keep-outs: {halo:.0f} um on the band side of {m.getName()}", covered(strip, blockages))
    strip = (table[0] - halo, table[1] - halo, table[2] + halo, table[1])
    check.item(f"keep-outs: {halo:.0f} um around the table SRAM", covered(strip, blockages))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        b = box(block, inst.getBBox())
        for k in blockages:
            if b[0] < k[2] - 1e-3 and b[2] > k[0] + 1e-3 and b[1] < k[3] - 1e-3 and b[3] > k[1] + 1e-3:
                intruders += 1
                break
    check.item("keep-outs: no cell inside a keep-out", intruders == 0, f"{intruders} cells")

    # Utilization over the core less macros and keep-outs, at the floorplan
    low, high = targets["utilization"]
    for label, source in (("floorplan", floorplan_block), ("placed", block)):
        if source is None:
            check.item(f"utilization: {label}", False, "database missing")
            continue
        free, _ = free_area(source)
        value = std_area(source) / free
        if label == "floorplan":
            check.item(f"utilization: {label} within {low:.2f} to {high:.2f}", low <= value <= high, f"{value:.3f}")
        else:
            print(f"INFO utilization: placed {value:.3f} (repair buffers included)")

    # Ring pins on the west and east edges at band height, on Metal3 and Metal5
    bad_side = []
    bad_layer = []
    heights = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if not re.match(r"[we]_", name):
            continue
        for layer, r in pin_rects(block, bterm):
            edge = die[0] if name.startswith("w_") else die[2]
            if abs(r[0] - edge) > 0.01 and abs(r[2] - edge) > 0.01 or not band_y0 <= r[1] <= band_y1:
                bad_side.append(name)
            if layer not in ("Metal3", "Metal5"):
                bad_layer.append(name)
            heights[name] = ((r[1] + r[3]) / 2, layer)
    check.item("pins: ring ports on their own edge at band height", not bad_side and bool(heights),
               f"{len(heights)} ports, {len(bad_side)} misplaced")
    check.item("pins: ring ports on Metal3 and Metal5", not bad_layer, ", ".join(bad_layer[:5]))
    unmatched = [n for n in heights if n.startswith("w_") and "e_" + n[2:] in heights
                 and heights[n] != heights["e_" + n[2:]]]
    check.item("pins: each bus bit at one height and layer on both edges", not unmatched, ", ".join(unmatched[:5]))
    clock = block.findBTerm("clk")
    rects = pin_rects(block, clock) if clock else []
    check.item("pins: clock on the south edge", bool(rects) and all(abs(r[1] - die[1]) < 0.01 for _, r in rects))


def check_top(check, block):
    targets = TARGETS["infl"]
    die = box(block, block.getDieArea())
    lanes = sorted((i for i in block.getInsts() if i.getMaster().getName() == "infl_lane"),
                   key=lambda i: i.getBBox().xMin())
    names = [i.getName() for i in lanes]
    check.item("macros: four lanes west to east in order", names == [f"u_lane{k}" for k in range(targets["lanes"])],
               " ".join(names))
    check.item("macros: lanes upright (R0)", all(i.getOrient() == "R0" for i in lanes) and bool(lanes))
    boxes = [box(block, i.getBBox()) for i in lanes]
    check.item("macros: lanes in one row", len({round(b[1], 2) for b in boxes}) == 1)
    low, high = targets["channel"]
    gaps = [boxes[k + 1][0] - boxes[k][2] for k in range(len(boxes) - 1)]
    check.item(f"channels: {low:.0f} to {high:.0f} um between lanes", bool(gaps) and all(low <= g <= high for g in gaps),
               " ".join(f"{g:.2f}" for g in gaps))
    sides = {"s_axis_": 0, "m_axis_": 2, "reg_": 1}
    for prefix, side in sides.items():
        bad = []
        count = 0
        for bterm in block.getBTerms():
            if not bterm.getName().startswith(prefix):
                continue
            for _, r in pin_rects(block, bterm):
                count += 1
                if side == 1 and abs(r[1] - die[1]) > 0.01:
                    bad.append(bterm.getName())
                if side in (0, 2) and abs(r[side] - die[side]) > 0.01:
                    bad.append(bterm.getName())
        edge = {0: "west", 1: "south", 2: "east"}[side]
        check.item(f"pins: {prefix}* on the {edge} edge", count > 0 and not bad, f"{count} pins, {len(bad)} off")
    lane_chains = targets["lane_chains"] // targets["lanes"]
    misplaced = []
    for k, lane_box in enumerate(boxes):
        for chain in range(lane_chains):
            for kind in ("scan_in", "scan_out"):
                name = f"{kind}[{k * lane_chains + chain}]"
                bterm = block.findBTerm(name)
                rects = pin_rects(block, bterm) if bterm else []
                if not rects or not all(lane_box[0] <= (r[0] + r[2]) / 2 <= lane_box[2] and abs(r[1] - die[1]) < 0.01
                                        for _, r in rects):
                    misplaced.append(name)
    check.item("pins: each lane's scan ports on the south edge below the lane", bool(boxes) and not misplaced,
               ", ".join(misplaced[:5]))


def check_straps(check, block):
    """The top's TopMetal2 straps: edge to edge, their width, VDD and VSS alternating, pins and sources."""
    targets = TARGETS["infl"]
    die = box(block, block.getDieArea())
    try:
        straps = supply_sources.straps(block)
    except ValueError as error:
        check.item("straps: TopMetal2 straps of VDD and VSS", False, str(error))
        return
    check.item("straps: TopMetal2 straps of VDD and VSS", bool(straps), f"{len(straps)} straps")
    if not straps:
        return

    # Edges, width, order
    short = [f"{net} at y {y0:.2f} from x {x0:.2f} to {x1:.2f}" for net, y0, y1, x0, x1 in straps
             if x0 > die[0] + 0.001 or x1 < die[2] - 0.001]
    check.item("straps: every strap from the west to the east die edge", not short,
               f"{len(short)} short, for example {short[0]}" if short else f"x {die[0]:.2f} to {die[2]:.2f}")
    width = targets["strap_width"]
    wrong = [f"{net} at y {y0:.2f} is {y1 - y0:.2f} um" for net, y0, y1, _, _ in straps if abs(y1 - y0 - width) > 0.001]
    check.item(f"straps: {width:g} um wide", not wrong, ", ".join(wrong[:3]))
    repeated = [f"{a[0]} at y {a[1]:.2f} and {b[1]:.2f}" for a, b in zip(straps, straps[1:]) if a[0] == b[0]]
    check.item("straps: VDD and VSS alternate", not repeated, ", ".join(repeated[:3]))
    gaps = [b[1] - a[2] for a, b in zip(straps, straps[1:])]
    check.item(f"straps: at least {targets['strap_gap']:g} um apart", not gaps or min(gaps) >= targets["strap_gap"] - 0.001,
               f"narrowest {min(gaps):.2f} um" if gaps else "one strap")

    # Supply pins over each whole strap
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for layer, r in pin_rects(block, bterm):
                if layer == supply_sources.LAYER:
                    pins.setdefault((bterm.getNet().getName(), round(r[1], 3), round(r[3], 3)), []).append((r[0], r[2]))
    bare = []
    for net, y0, y1, x0, x1 in straps:
        reach = die[0]
        for left, right in sorted(pins.get((net, round(y0, 3), round(y1, 3)), [])):
            if left <= reach + 0.001:
                reach = max(reach, right)
        if reach < die[2] - 0.001:
            bare.append(f"{net} at y {y0:.2f}")
    check.item("straps: each strap a supply pin from edge to edge", not bare, ", ".join(bare[:3]))

    # Sign-off's supply sources at the ends of these straps
    path = targets["supply_sources"]
    expected = supply_sources.table(straps, supply_sources.DEFAULT_NAME)
    same = path.exists() and path.read_text() == expected
    check.item("straps: sign-off's supply sources at both ends of every strap", same,
               f"{path.name} {'matches' if same else 'differs; make top-sources writes it again'}")


OBSTRUCTED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def lef_obstructions(text):
    """{layer: [(x0, y0, x1, y1)]} of the OBS section, or None without one."""
    section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not section:
        return None
    blocked, layer = {}, None
    for line in section.group(1).splitlines():
        found = re.match(r"\s+LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            blocked.setdefault(layer, [])
            continue
        found = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found and layer:
            blocked[layer].append(tuple(map(float, found.groups())))
            continue
        blocked.setdefault("unread", []).append(line)
    return blocked


def run_lef(arguments):
    """LEF items alone: obstructions over the outline, and the top's straps."""
    check = Check()
    text = arguments.lef.read_text() if arguments.lef.exists() else ""
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    check.item(f"LEF: macro size in {arguments.lef}", bool(size))
    if size:
        width, height = map(float, size.groups())
        blocked = lef_obstructions(text) or {}
        short = [layer for layer in OBSTRUCTED_LAYERS
                 if not blocked.get(layer) or not covered((0.0, 0.0, width, height), blocked[layer])]
        unread = blocked.get("unread", [])
        check.item(f"LEF: {OBSTRUCTED_LAYERS[0]} to {OBSTRUCTED_LAYERS[-1]} obstructed over the whole outline",
                   not short and not unread,
                   f"{width:g} by {height:g} um" + (f"; not covered: {', '.join(short)}" if short else "")
                   + (f"; unread line {unread[0].strip()!r}" if unread else ""))
    if size and arguments.level == "infl":
        shapes = lef_straps.supply_rects(text)
        pins = [(x0, y0, x1, y1) for _, x0, y0, x1, y1 in shapes]
        straps = lef_straps.join_straps(shapes, width)
        short = [f"{net} at y {y0:g}" for net, y0, _, whole in straps if not whole]
        check.item(f"LEF: strap pins on {supply_sources.LAYER} from edge to edge", bool(straps) and not short,
                   f"{len(straps)} straps, {len(short)} short" + (f", for example {short[0]}" if short else ""))
        section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
        blocked, layer = [], None
        for line in section.group(1).splitlines() if section else []:
            found = re.match(r"\s+LAYER (\S+) ;", line)
            layer = found.group(1) if found else layer
            found = re.match(r"\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer == supply_sources.LAYER:
                blocked.append(tuple(map(float, found.groups())))
        over = [p for p in pins for b in blocked if min(p[2], b[2]) - max(p[0], b[0]) > 0.001 and min(p[3], b[3]) - max(p[1], b[1]) > 0.001]
        whole = covered((0.0, 0.0, width, height), blocked + pins) if blocked else False
        check.item(f"LEF: {supply_sources.LAYER} obstructed over the outline but its strap pins", bool(pins) and whole and not over,
                   f"{len(blocked)} obstructions, {len(over)} over a pin" + ("" if whole else ", outline not covered"))
    print(f"{check.passed} passed, {check.failed} failed", flush=True)
    return 1 if check.failed else 0


def run_outline(arguments):
    """Outline items alone, from a floorplan script's floorplan.mk, before any database."""
    check = Check()
    text = arguments.outline.read_text() if arguments.outline.exists() else ""
    found = re.search(r"^export DIE_AREA = ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\s*$", text, re.M)
    check.item(f"outline: die area in {arguments.outline}", bool(found))
    if found:
        check_outline(check, arguments.level, die=tuple(float(v) for v in found.groups()))
    print(f"{check.passed} passed, {check.failed} failed", flush=True)
    return 1 if check.failed else 0


def run(arguments):
    check = Check()
    level = arguments.level
    build = arguments.build
    results = build / level / "results" / "ihp-sg13g2" / level / "base"
    placed = arguments.odb or results / "3_place.odb"
    floorplan = results / "2_floorplan.odb"
    print(f"check_floorplan: {level}, {placed}", flush=True)

    check_settings(check, level, build)
    if not placed.exists():
        check.item("database: placed level", False, f"{placed} missing")
    else:
        db = load(placed, None, None)
        block = db.getChip().getBlock()
        check.item("database: placed level", block is not None, block.getName() if block else "")
        floorplan_block = None
        if level == "infl_lane" and floorplan.exists() and not arguments.odb:
            floorplan_block = load(floorplan, None, None).getChip().getBlock()
        elif level == "infl_lane":
            floorplan_block = block
        check_layers(check, level, block)
        check_outline(check, level, block)
        if level == "infl_lane":
            check_lane(check, block, floorplan_block)
        else:
            check_top(check, block)
            check_straps(check, block)
        check_chains(check, level, block)

    print(f"{check.passed} passed, {check.failed} failed", flush=True)
    return 1 if check.failed else 0


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--build", type=Path, default=Path(__file__).resolve().parents[1] / "build")
    parser.add_argument("--odb", type=Path, help="a placed database in place of the flow's")
    parser.add_argument("--outline", type=Path, help="check only the outline in this floorplan.mk")
    parser.add_argument("--lef", type=Path, help="check only the level's LEF: obstructions, and the top's straps")
    arguments = parser.parse_args()
    if arguments.outline:
        return run_outline(arguments)
    if arguments.lef:
        return run_lef(arguments)

    if odb is None:
        command = ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
        # openroad does not pass the script's exit code on, so judge by the closing line
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, text=True)
        except FileNotFoundError:
            print("check_floorplan: openroad not found\n0 passed, 1 failed")
            return 1
        print(result.stdout, end="")
        closing = re.findall(r"^(\d+) passed, (\d+) failed$", result.stdout, re.M)
        if result.returncode or not closing or int(closing[-1][1]) > 0:
            return 1
        return 0
    try:
        return run(arguments)
    except Exception as error:  # a crash is a failure, never a pass
        print(f"FAIL check_floorplan crashed: {error!r}\n0 passed, 1 failed", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
