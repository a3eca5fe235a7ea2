#!/usr/bin/env python3
# Sign-off figures table
"""Collect the figures and check results of sign-off reports into runs/signoff.csv.

Each argument is a report.json that the sign-off command wrote. One row is written for
each figure and one for each check, keyed by level, so that the table can be compared
from one landing to the next. Exits non-zero when a report is missing or unreadable.
"""

import argparse
import csv
import json
import subprocess
import sys
from pathlib import Path


def commit():
    try:
        return subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def rows(path, revision):
    report = json.loads(path.read_text())
    name = report["name"]
    run = "early" if report.get("early") else "full"
    yield [revision, name, run, "verdict", report["verdict"], ""]
    for figure, value in sorted(report["figures"].items()):
        yield [revision, name, run, f"figure:{figure}", value, ""]
    for check, result in sorted(report["checks"].items()):
        failed = [item["name"] for item in result.get("items", []) if item.get("status") == "fail"]
        yield [revision, name, run, f"check:{check}", result["status"], " ".join(failed[:8])]
    for check in report.get("not_run", []):
        yield [revision, name, run, f"check:{check}", "not run", ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--out", type=Path, default=Path("runs/signoff.csv"))
    arguments = parser.parse_args()

    revision = commit()
    table = []
    for path in arguments.reports:
        print(f"signoff_figures: reading {path}", flush=True)
        try:
            table.extend(rows(path, revision))
        except (OSError, ValueError, KeyError) as error:
            print(f"signoff_figures: error: {path}: {error}", file=sys.stderr)
            return 1
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["commit", "level", "run", "item", "value", "failed items"])
        writer.writerows(table)
    print(f"signoff_figures: {len(table)} rows written to {arguments.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
