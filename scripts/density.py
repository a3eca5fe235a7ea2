#!/usr/bin/env python3
# Metal and active density of a routed level

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LAYER_LINE = re.compile(
    r"(\w+)\s+Density % =\s*([\d.]+)%\s*\[(?:Min = ([\d.]+)%)?,?\s*(?:Max = ([\d.]+)%)?\]")


def fail(message):
    print(f"density: {message}")
    sys.exit(2)


def run_deck(gds, topcell, run_dir, threads, seconds):
    runner = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech",
                          "klayout", "tech", "drc", "run_drc.py")
    python = os.environ.get("PYTHON_EXE", "")
    if not os.path.isfile(runner):
        fail(f"the kit's DRC runner is missing: {runner}")
    if not python:
        fail("PYTHON_EXE is not set (it must have the klayout module)")
    if not os.path.isfile(gds):
        fail(f"no GDS: {gds}")

    # The runner exits non-zero on any violation, so its report decides, not its status.
    command = [python, runner, f"--path={gds}", f"--topcell={topcell}", "--density_only",
               f"--density_thr={threads}", f"--run_dir={run_dir}"]
    print("density: running the kit's density deck on", gds, flush=True)
    try:
        with open(os.path.join(run_dir, "runner.log"), "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"the density deck did not finish within {seconds} s")


def read_report(run_dir):
    reports = [name for name in os.listdir(run_dir) if name.endswith("_density.lyrdb")]
    logs = [name for name in os.listdir(run_dir) if name.endswith("_density.log")]
    if len(reports) != 1 or len(logs) != 1:
        fail(f"expected one density report and log in {run_dir}, found {reports} {logs}")

    # Read the global density of each layer from the deck's log
    with open(os.path.join(run_dir, logs[0])) as log:
        lines = log.read().splitlines()
    if not any("completed in" in line for line in lines):
        fail("the density deck's log does not say that it completed")
    layers = []
    for line in lines:
        match = LAYER_LINE.search(line)
        if match:
            name, value, low, high = match.groups()
            layers.append((name, float(value),
                           float(low) if low else None, float(high) if high else None))
    if not layers:
        fail("no layer density found in the deck's log")

    # Count the markers of each rule
    root = ElementTree.parse(os.path.join(run_dir, reports[0])).getroot()
    rules = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            rules[name] = [category.findtext("description") or "", 0]
    for item in root.find("items").iter("item"):
        name = item.findtext("category").strip("'")
        if name not in rules:
            fail(f"a marker names a rule that the report does not list: {name}")
        rules[name][1] += 1
    if not rules:
        fail("the density report lists no rule")
    return layers, rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seconds", type=int, default=7200)
    parser.add_argument("--report-only", action="store_true",
                        help="read the report already in --out")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    if not arguments.report_only:
        for name in os.listdir(arguments.out):
            os.remove(os.path.join(arguments.out, name))
        run_deck(arguments.gds, arguments.topcell, arguments.out, arguments.threads,
                 arguments.seconds)
    layers, rules = read_report(arguments.out)

    # Print each layer against its bounds
    print(f"{'layer':<10} {'density %':>9} {'min %':>6} {'max %':>6}")
    for name, value, low, high in layers:
        low_text = f"{low:6.2f}" if low is not None else "     -"
        high_text = f"{high:6.2f}" if high is not None else "     -"
        mark = "" if (low is None or value >= low) and (high is None or value <= high) else "  out"
        print(f"{name:<10} {value:9.2f} {low_text} {high_text}{mark}")

    # Print every rule with markers
    failed = {name: entry for name, entry in rules.items() if entry[1]}
    print(f"density: {len(rules)} rules run, {len(failed)} with markers")
    for name, (description, count) in sorted(failed.items()):
        print(f"  {name:<10} {count:3d}  {description}")
    if failed:
        print(f"density: FAIL {arguments.topcell}")
        sys.exit(1)
    print(f"density: pass {arguments.topcell}")


if __name__ == "__main__":
    main()
