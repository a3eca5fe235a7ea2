#!/usr/bin/env python3
# Antenna ratios across the lane's edge, on the top's flat GDS
#
# The lane's abstract carries no antenna values, so a top net into a lane input, or
# from a lane output to a top gate, is judged by neither level's router check. The
# kit's antenna deck counts a gate as protected by any diode on its net, even one
# that only a higher metal joins, so it passes most such nets. This script runs a
# copy of the kit's deck, written at run time under the output folder, in which a
# diode protects a gate only on the metal levels at which it is already joined to
# it, and judges each gate's worst cumulative metal ratio (Ant.b) against a bar. The
# kit's rule is 200. Since this reading is stricter than the kit's, the bar defaults
# to 220, which the sign-off command's guide (closing, ihp-sg13g2) lets stand in it;
# --bar 200 applies the kit's rule itself. The copy marks every gate whose ratio
# reaches a floor below the bar (--floor, 100 by default), so that the report gives
# the worst ratio itself; a report with no marker says only that every ratio lies
# below the floor. Any marker of another rule fails outright.

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

# Each edit of the kit's deck, with the number of times it must apply
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
    (r"^ *script_dir = .*$", None, 1),
    (r"^ant_b_ratio = drc_rules\['Ant_b'\]\.to_f *$", "ant_b_ratio = FLOOR", 1),
]
TIMEOUT_S = 3 * 3600


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Strict antenna ratios of a flat GDS.")
    parser.add_argument("--gds", help="flat GDS of the top (default: build/infl/final.gds)",
                        default="build/infl/final.gds")
    parser.add_argument("--topcell", default="infl")
    parser.add_argument("--out", default="build/antenna_strict")
    parser.add_argument("--bar", type=float, default=220.0, help="largest cumulative ratio that passes")
    parser.add_argument("--floor", type=float, default=100.0,
                        help="smallest cumulative ratio that the deck marks (at most the bar)")
    parser.add_argument("--threads", type=int, default=4, help="threads of the deck's tiled steps")
    parser.add_argument("--report", help="judge this report of an earlier run instead of running the deck")
    return parser.parse_args()


def write_deck(out, floor):
    deck_dir = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    source = deck_dir / "antenna.drc"
    if not source.is_file():
        raise CheckError(f"no kit antenna deck at {source}")
    text = source.read_text()
    for pattern, replacement, count in EDITS:
        if replacement is None:
            replacement = f"script_dir = '{deck_dir}'"
        replacement = replacement.replace("FLOOR", f"{floor:g}")
        text, made = re.subn(pattern, lambda _m, r=replacement: r, text, flags=re.M)
        if made != count:
            raise CheckError(f"the kit's deck changed: '{pattern}' applied {made} times, not {count}")
    deck = out / "strict.drc"
    deck.write_text(text)
    return deck


def run_deck(args, out):
    gds = Path(args.gds)
    if not gds.is_file():
        raise CheckError(f"no GDS at {gds}")
    klayout = shutil.which("klayout")
    if not klayout:
        raise CheckError("klayout is not on PATH")
    deck = write_deck(out, args.floor)
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    command = [klayout, "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}", "-rd",
               f"topcell={args.topcell}", "-rd", f"report={report.resolve()}", "-rd", f"threads={args.threads}"]
    start = time.time()
    print(f"antenna_strict: running the strict deck on {gds}", flush=True)
    with open(out / "antenna.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the deck did not end within {TIMEOUT_S} s")
    if result.returncode != 0:
        raise CheckError(f"klayout exited with {result.returncode} (log {out / 'antenna.log'})")
    print(f"antenna_strict: deck took {time.time() - start:.0f} s", flush=True)
    return report


def judge(report, bar):
    if not report.is_file():
        raise CheckError(f"no report at {report}")
    root = ET.parse(report).getroot()
    gates = collections.defaultdict(float)
    other = collections.Counter()
    items = 0
    for item in root.iter("item"):
        items += 1
        category = (item.findtext("category") or "").strip("'")
        polygon, ratio = None, None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:"):
                polygon = text
            match = re.match(r"\[#sum_m1_\w+\] float: ([0-9.eE+-]+)$", text)
            if match:
                ratio = max(ratio or 0.0, float(match.group(1)))
        if not category.startswith("Ant.b_"):
            other[category] += 1
            continue
        if polygon is None or ratio is None:
            raise CheckError(f"a marker of {category} has no gate polygon or cumulative ratio")
        gates[polygon] = max(gates[polygon], ratio)
    return items, gates, other


def main():
    args = parse_arguments()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        if not 0 < args.floor <= args.bar:
            raise CheckError(f"the floor {args.floor:g} must lie above 0 and at or below the bar {args.bar:g}")
        report = Path(args.report) if args.report else run_deck(args, out)
        items, gates, other = judge(report, args.bar)
    except CheckError as error:
        print(f"antenna_strict: FAIL {error}")
        return 1
    over = {polygon: ratio for polygon, ratio in gates.items() if ratio > args.bar}
    if gates:
        worst = f"worst cumulative ratio {max(gates.values()):.1f}"
    else:
        worst = "no gate marked" if args.report else f"every cumulative ratio below {args.floor:g}"
    marked = "marked" if args.report else f"at or over {args.floor:g}"
    print(f"antenna_strict: {items} markers, {len(gates)} gate shapes {marked}, {worst} (bar {args.bar:.0f})")
    for polygon, ratio in sorted(gates.items(), key=lambda pair: -pair[1])[:20]:
        print(f"  {ratio:7.1f}  {polygon}")
    if len(gates) > 20:
        print(f"  ... {len(gates) - 20} more gate shapes")
    for category, count in sorted(other.items()):
        print(f"antenna_strict: MISS {count} markers of {category}")
    for polygon, ratio in over.items():
        print(f"antenna_strict: MISS {ratio:.1f} over {args.bar:.0f} at {polygon}")
    if over or other:
        print(f"antenna_strict: FAIL ({len(over) + sum(other.values())} misses)")
        return 1
    print("antenna_strict: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
