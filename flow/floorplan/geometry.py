# Floorplan geometry helpers

import math
import re
import sys
from pathlib import Path

# Scan twin of each flop that synthesis uses
SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def fail(message):
    print(f"floorplan: error: {message}", file=sys.stderr)
    sys.exit(1)


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def macro_size(lef, name):
    if not lef.exists():
        fail(f"{lef} not found")
    found = re.search(rf"MACRO\s+{re.escape(name)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.S)
    if found is None:
        fail(f"no SIZE for {name} in {lef}")
    return float(found.group(1)), float(found.group(2))


def site_size(lef):
    found = re.search(r"SITE\s+CoreSite\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.S)
    if found is None:
        fail(f"no CoreSite in {lef}")
    return float(found.group(1)), float(found.group(2))


def liberty_areas(path):
    areas = {}
    name = None
    for line in path.read_text().splitlines():
        cell = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
        if cell:
            name = cell.group(1)
            continue
        area = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if area and name and name not in areas:
            areas[name] = float(area.group(1))
    return areas


def synth_counts(stat):
    """Cell counts of the whole design, from the report's last cell list."""
    if not stat.exists():
        fail(f"{stat} not found")
    text = stat.read_text()
    start = text.rfind("=== design hierarchy ===")
    section = text[start:] if start >= 0 else text[text.rfind("==="):]
    counts = {}
    for count, name in re.findall(r"^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_IHPSG13_\w+|infl_lane)\s*$", section, re.M):
        counts[name] = int(count)
    if not counts:
        fail(f"no cell counts read from {stat}")
    return counts


def placed_cell_area(stat, platform):
    """Standard-cell area to be placed: synthesis less its buffers, with scan flops."""
    areas = liberty_areas(platform / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib")
    counts = synth_counts(stat)
    total = 0.0
    buffers = 0
    flops = 0
    for name, count in counts.items():
        if not name.startswith("sg13g2_"):
            continue
        if name not in areas:
            fail(f"{name} has no area in the Liberty")
        if re.fullmatch(r"sg13g2_buf_\d+", name):
            buffers += count
            continue
        twin = SCAN_TWINS.get(name)
        if twin:
            flops += count
        total += count * areas[twin or name]
    cells = sum(c for n, c in counts.items() if n.startswith("sg13g2_")) - buffers
    detail = (f"{cells} cells without {buffers} synthesis buffers, {flops} flops with scan, "
              f"standard-cell area {total:.0f} um2")
    return total, detail


def free_area(core, blocked):
    """Core area outside the union of the blocked rectangles."""
    xs = sorted({core[0], core[2]} | {min(max(r[i], core[0]), core[2]) for r in blocked for i in (0, 2)})
    ys = sorted({core[1], core[3]} | {min(max(r[i], core[1]), core[3]) for r in blocked for i in (1, 3)})
    free = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx = (xs[i] + xs[i + 1]) / 2
            cy = (ys[j] + ys[j + 1]) / 2
            if not any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in blocked):
                free += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return free


def write_if_changed(path, text):
    # Leave an unchanged file alone so that make does not rerun the floorplan.
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.exists() and path.read_text() == text:
        print(f"floorplan: {path} unchanged")
        return
    path.write_text(text)
    print(f"floorplan: wrote {path}")
