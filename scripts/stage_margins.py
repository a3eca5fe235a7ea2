#!/usr/bin/env python3
# Slack lost from each stage to the final extraction

import argparse
import sys
import time
from pathlib import Path

import physical_session as session
from physical_session import CheckError, number, percentile

SCRIPT = Path(__file__).resolve().parent / "stage_margins.tcl"
RECORDS = {"endpoint": 3, "end": 0}

# Stage, its database, its parasitics, whether the tree is built, and its margin's name
STAGES = [
    ("place", "3_place.odb", "placement", False, "INFL_SETUP_MARGIN_PLACE"),
    ("cts", "4_1_cts.odb", "placement", True, "INFL_SETUP_MARGIN_CTS"),
    ("grt", "5_1_grt.odb", "global_route", True, "INFL_SETUP_MARGIN_GRT"),
]

# Every endpoint counts: the loss is judged at its worst among the matched
# endpoints, since one endpoint that loses more than the margin can end negative
# although its stage met the margin.
JUDGED_FRACTION = 1.0

# Below this share of matched endpoints a stage is not judged, and the check fails
MIN_MATCHED = 0.9


def parse_arguments():
    parser = argparse.ArgumentParser(description="Slack of the worst endpoints at each stage against the final extraction.")
    parser.add_argument("--level", default="infl_lane", help="infl_lane or infl")
    parser.add_argument("--results", help="folder of the stage databases (default: the level's ORFS results)")
    parser.add_argument("--sdc", help="constraints (default: constraints/LEVEL_func.sdc)")
    parser.add_argument("--platform", default=str(session.PLATFORM))
    parser.add_argument("--count", type=int, default=500, help="worst endpoints judged")
    parser.add_argument("--out", help="output folder (default: build/physical/LEVEL/stage_margins)")
    parser.add_argument("--threads", type=int, default=2)
    return parser.parse_args()


def endpoint_slacks(args, stage, odb, parasitics, tree, out):
    records_path = out / f"{stage}.records"
    env = session.session_environment(odb, args.sdc, "slow", parasitics, records_path,
                                      platform=args.platform, tree=tree)
    print(f"stage_margins: {stage}: timing {Path(odb).name} at the slow corner ({parasitics})", flush=True)
    _, seconds = session.run_session(SCRIPT, env, out / f"{stage}.log", threads=args.threads)
    slacks, roles = {}, {}
    for pin, role, slack in session.read_records(records_path, RECORDS)["endpoint"]:
        value = number(slack, pin)
        if pin not in slacks or value < slacks[pin]:
            slacks[pin], roles[pin] = value, role
    if not slacks:
        raise CheckError(f"{stage}: no constrained endpoint")
    print(f"stage_margins: {stage}: {len(slacks)} endpoints, worst slack {min(slacks.values()):.3f} ns "
          f"({seconds:.0f} s)", flush=True)
    return slacks, roles


def check_one_run(results):
    """Each stage's database must be no newer than the next, or they come from different runs."""
    paths = [results / database for _, database, _, _, _ in STAGES] + [results / session.STAGES["final"]]
    for path in paths:
        session.require(path, "database")
    for earlier, later in zip(paths, paths[1:]):
        if earlier.stat().st_mtime > later.stat().st_mtime:
            raise CheckError(f"{earlier.name} is newer than {later.name}: the stages are not from one run")


def main():
    args = parse_arguments()
    started = time.monotonic()
    try:
        results = Path(args.results or session.results_dir(args.level))
        args.sdc = args.sdc or str(session.default_sdc(args.level))
        out = Path(args.out or session.BUILD / "physical" / args.level / "stage_margins")
        out.mkdir(parents=True, exist_ok=True)
        margins = {stage: number(session.platform_setting(name, args.platform, args.level), name)
                   for stage, _, _, _, name in STAGES}
        check_one_run(results)

        # Worst endpoints after extraction
        final, roles = endpoint_slacks(args, "final", results / session.STAGES["final"], "rcx", True, out)
        worst = sorted(final, key=lambda pin: (final[pin], pin))[:args.count]
        if len(worst) < args.count:
            print(f"stage_margins: only {len(worst)} endpoints exist; all are judged")

        # Each stage's slack on those endpoints
        stage_slacks = {}
        for stage, database, parasitics, tree, _ in STAGES:
            stage_slacks[stage], _ = endpoint_slacks(args, stage, results / database, parasitics, tree, out)
    except CheckError as error:
        print(f"stage_margins: ERROR {error}")
        print("stage_margins: FAIL (the check could not run)")
        return 2

    misses, rows = [], []
    print()
    print(f"Setup slack lost from each stage to the final extraction, worst {len(worst)} endpoints of {args.level} "
          f"(slow corner, ns; judged at the worst loss)")
    print(f"{'stage':>6} {'matched':>9} {'median':>8} {'90th':>8} {'worst':>8} {'margin':>8}  worst endpoint")
    for stage, _, _, _, _ in STAGES:
        slacks = stage_slacks[stage]
        matched = [pin for pin in worst if pin in slacks]
        if len(matched) < MIN_MATCHED * len(worst):
            misses.append(f"{stage}: only {len(matched)} of {len(worst)} endpoints match by name")
            print(f"{stage:>6} {len(matched):>4}/{len(worst):<4} not judged")
            continue
        losses = {pin: slacks[pin] - final[pin] for pin in matched}
        ordered = sorted(losses.values())
        judged = percentile(ordered, JUDGED_FRACTION)
        worst_pin = max(losses, key=lambda pin: (losses[pin], pin))
        margin = margins[stage]
        print(f"{stage:>6} {len(matched):>4}/{len(worst):<4} {percentile(ordered, 0.5):>+8.3f} "
              f"{percentile(ordered, 0.9):>+8.3f} {ordered[-1]:>+8.3f} {margin:>8.3f}  {worst_pin}")
        rows.append([stage, len(matched), len(worst), f"{percentile(ordered, 0.5):.4f}",
                     f"{percentile(ordered, 0.9):.4f}", f"{ordered[-1]:.4f}", f"{margin:.3f}", worst_pin])
        if judged > margin:
            misses.append(f"{stage}: {worst_pin} lost {judged:.3f} ns, margin {margin:.3f} ns "
                          f"({sum(1 for loss in ordered if loss > margin)} endpoints over it)")

    session.write_csv(out / "stage_margins.csv",
                      ["stage", "matched", "endpoints", "median_loss_ns", "p90_loss_ns", "worst_loss_ns",
                       "margin_ns", "worst_endpoint"], rows)
    session.write_csv(out / "endpoints.csv",
                      ["endpoint", "check", "final_ns"] + [f"{stage}_ns" for stage, _, _, _, _ in STAGES],
                      [[pin, roles[pin], f"{final[pin]:.4f}"] +
                       [f"{stage_slacks[stage][pin]:.4f}" if pin in stage_slacks[stage] else ""
                        for stage, _, _, _, _ in STAGES] for pin in worst])
    print(f"stage_margins: wrote {out / 'stage_margins.csv'} and {out / 'endpoints.csv'}")
    for miss in misses:
        print(f"stage_margins: MISS {miss}")
    elapsed = time.monotonic() - started
    if misses:
        print(f"stage_margins: FAIL ({len(misses)} misses, {elapsed:.0f} s)")
        return 1
    print(f"stage_margins: PASS ({len(STAGES)} stages within their margins, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
