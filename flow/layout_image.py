#!/usr/bin/env python3
# Layout picture of a placed level
"""Draw a placed database as a small PNG: die, macros, cells, keep-outs, pins and straps.

Run with the klayout Python ($PYTHON_EXE). The shapes are read by a second run of
this script under 'openroad -python', which writes them to a JSON file.
"""

import argparse
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

# Layer numbers of the drawing and their colours
STYLE = {
    "die": (1, 0x000000, 1),
    "keepout": (4, 0xe08080, 0),
    "macro": (3, 0xe0a040, 0),
    "Metal5": (5, 0x60b060, 0),
    "TopMetal1": (6, 0xb070b0, 0),
    "TopMetal2": (7, 0x40b0b0, 0),
    "cell": (2, 0x2050c0, 0),
    "pin": (8, 0xd00000, 0),
}


def dump(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def rect(b):
        return [b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu]

    shapes = {key: [] for key in STYLE}
    shapes["die"].append(rect(block.getDieArea()))
    for inst in block.getInsts():
        kind = "macro" if inst.getMaster().isBlock() else "cell"
        if inst.isPlaced() or kind == "macro":
            shapes[kind].append(rect(inst.getBBox()))
    for blockage in block.getBlockages():
        shapes["keepout"].append(rect(blockage.getBBox()))
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() in STYLE:
                    shapes[wire.getTechLayer().getName()].append(rect(wire))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for b in pin.getBoxes():
                grown = rect(b)
                shapes["pin"].append([grown[0] - 2, grown[1] - 2, grown[2] + 2, grown[3] + 2])
    Path(out_path).write_text(json.dumps(shapes))


def render(shapes, png, width):
    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("level")
    for key, (number, _, _) in STYLE.items():
        index = layout.layer(number, 0)
        for x0, y0, x1, y1 in shapes.get(key, []):
            top.shapes(index).insert(kdb.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for key, (number, colour, pattern) in STYLE.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = pattern
        props.transparent = False
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    die = shapes["die"][0]
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png, width, max(height, 50))


def main():
    parser = argparse.ArgumentParser(description="layout picture")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump:
        dump(arguments.odb, arguments.dump)
        return 0

    with tempfile.TemporaryDirectory() as folder:
        shapes_file = os.path.join(folder, "shapes.json")
        print(f"layout_image: reading {arguments.odb}", flush=True)
        command = ["openroad", "-python", "-no_init", "-exit", os.path.abspath(__file__),
                   arguments.odb, arguments.png, "--dump", shapes_file]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode or not os.path.exists(shapes_file):
            print(result.stdout[-2000:], result.stderr[-2000:], file=sys.stderr)
            print("layout_image: reading the database failed", file=sys.stderr)
            return 1
        shapes = json.loads(Path(shapes_file).read_text())
    render(shapes, arguments.png, arguments.width)
    print(f"layout_image: wrote {arguments.png} ({os.path.getsize(arguments.png)} bytes)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
