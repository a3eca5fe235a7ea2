#!/usr/bin/env python3
# Clock tree measurement

import argparse
import re
import sys
import time
from pathlib import Path

import physical_session as session
from physical_session import CheckError, number

SCRIPT = Path(__file__).resolve().parent / "clock_tree.tcl"
RECORDS = {"clock": 2, "sink": 5, "macro": 2, "other": 1, "port": 2, "capture": 2, "net": 5, "end": 0}
TREE_PATH = re.compile(r'timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*'
                       r'values\s*\(\s*"([-0-9.eE+]+)"')

# Port registers must lie this near the mean flop arrival: the larger of a share
# of the period and a fixed time, looser where the level holds macros.
PORT_BAR = {False: (0.02, 0.300), True: (0.03, 0.500)}
MAX_CLOCK_FANOUT = 8
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)_(\d+)$")
CLOCK_GATES = {"sg13g2_slgcp_1"}

# Macros clocked ahead of the registers that capture their outputs (the banks)
EARLY_MACROS = re.compile(r"^RM_IHPSG13_1P_2048x64")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Insertion delay, skew, port-register spread and cells of the clock tree.")
    parser.add_argument("--level", default="infl_lane", help="infl_lane or infl")
    parser.add_argument("--odb", help="database with a built tree (default: the level's 4_1_cts.odb)")
    parser.add_argument("--sdc", help="constraints (default: constraints/LEVEL_func.sdc)")
    parser.add_argument("--platform", default=str(session.PLATFORM))
    parser.add_argument("--parasitics", choices=["placement", "global_route", "rcx"],
                        help="default: what the flow uses at the database's stage")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typ"])
    parser.add_argument("--out", help="output folder (default: build/physical/LEVEL/clock_tree)")
    parser.add_argument("--threads", type=int, default=2)
    return parser.parse_args()


def mean(values):
    return sum(values) / len(values)


def measure_corner(args, corner, out):
    records_path = out / f"{corner}.records"

    # Extract once: the rules hold one corner, so later corners read the first one's SPEF
    first = corner == args.corners[0]
    env = session.session_environment(args.odb, args.sdc, corner, args.parasitics, records_path,
                                      platform=args.platform, tree=True, spef=out / "extracted.spef",
                                      fresh=first)
    print(f"clock_tree: {corner}: timing {Path(args.odb).name} ({args.parasitics})", flush=True)
    _, seconds = session.run_session(SCRIPT, env, out / f"{corner}.log", threads=args.threads)
    records = session.read_records(records_path, RECORDS)
    print(f"clock_tree: {corner}: session took {seconds:.0f} s", flush=True)
    return records


def tree_paths(corner, platform):
    """Clock tree path inside each macro of the corner's views, the mean of early and late, in ns.

    A hardened block's view gives the latency from its clock pin to its own registers, so its
    registers see the pin's latency plus this. Views without one (the SRAMs) add nothing."""
    paths = {}
    for view in corner_views(corner, platform):
        text = Path(view).read_text()
        for cell in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)', text):
            found = dict((kind, float(value)) for kind, value in TREE_PATH.findall(text[cell.end():]))
            if found:
                if set(found) != {"min", "max"}:
                    raise CheckError(f"{view}: {cell.group(1)} has only a {list(found)[0]} clock tree path")
                paths[cell.group(1)] = (found["min"] + found["max"]) / 2
            break
    return paths


def corner_views(corner, platform):
    return session.corner_libraries(corner, platform)[1]


def summarize(corner, records, out, paths):
    """Rows of the summary, per clock, and the misses found."""
    periods = {name: number(period, "clock period") for name, period in records["clock"]}
    if not periods:
        raise CheckError(f"{corner}: no clock in the constraints")
    latencies = {}
    kinds = {}
    masters = dict(records["macro"])
    for clock, pin, kind, early, late in records["sink"]:
        if clock not in periods:
            raise CheckError(f"{corner}: sink {pin} of unknown clock {clock}")
        inside = paths.get(masters.get(pin), 0.0) if kind == "macro" else 0.0
        latencies.setdefault(clock, {})[pin] = (number(early, pin) + number(late, pin)) / 2 + inside
        kinds[pin] = kind
    ports = {}
    for side, pin in records["port"]:
        ports.setdefault(pin, set()).add(side)
    captures = {}
    for macro, register in records["capture"]:
        captures.setdefault(macro, set()).add(register)
    has_macros = any(kind == "macro" for kind in kinds.values())

    rows, macro_rows, misses = [], [], []
    for clock, period in periods.items():
        pins = latencies.get(clock)
        if not pins:
            raise CheckError(f"{corner}: clock {clock} reaches no register")
        flops = {pin: value for pin, value in pins.items() if kinds[pin] == "flop"}
        if not flops:
            raise CheckError(f"{corner}: clock {clock} reaches no flop")
        average = mean(flops.values())
        share, fixed = PORT_BAR[has_macros]
        bar = max(share * period, fixed)
        port_pins = [pin for pin in pins if pin in ports]
        offsets = [pins[pin] - average for pin in port_pins]
        worst = max(offsets, key=abs) if offsets else 0.0
        worst_pin = port_pins[offsets.index(worst)] if offsets else "-"
        rows.append([corner, clock, period, len(flops), min(flops.values()), average,
                     max(flops.values()), max(flops.values()) - min(flops.values()),
                     len(port_pins), worst, bar, worst_pin])
        if abs(worst) > bar:
            misses.append(f"{corner} {clock}: port register {worst_pin} is {worst * 1000:+.0f} ps from the mean, "
                          f"bar {bar * 1000:.0f} ps")
        for pin, value in sorted(pins.items()):
            if kinds[pin] != "macro":
                continue
            captured = [pins[register] for register in captures.get(pin, ()) if register in pins]
            lead = value - mean(captured) if captured else None
            if EARLY_MACROS.match(masters.get(pin, "")):
                if lead is None:
                    misses.append(f"{corner} {clock}: bank {pin} has no capture register")
                elif lead >= 0.0:
                    misses.append(f"{corner} {clock}: bank {pin} is clocked {lead * 1000:.0f} ps after "
                                  f"its capture registers")
            macro_rows.append([corner, clock, pin, value, value - average, len(captured),
                               "" if lead is None else f"{lead:.4f}", "+".join(sorted(ports.get(pin, ())))])

    with open(out / f"{corner}_latency.csv", "w") as stream:
        stream.write("clock,pin,kind,latency_ns,port\n")
        for clock, pins in latencies.items():
            for pin, value in sorted(pins.items()):
                side = "+".join(sorted(ports.get(pin, ())))
                stream.write(f"{clock},{pin},{kinds[pin]},{value:.4f},{side}\n")
    return rows, macro_rows, misses


def check_cells(corner, records, out):
    """Tree cells by master and the misses among them; every clock net goes to tree.csv."""
    misses, masters, widest = [], {}, (0, "-")
    for (pin,) in records["other"]:
        print(f"clock_tree: note: {pin} takes the clock but clocks nothing")
    seen, wrong, rows = set(), {}, []
    for clock, net, driver, master, fanout in records["net"]:
        if driver in seen:
            continue
        seen.add(driver)
        rows.append([clock, net, driver, master, fanout])
        fanout = int(number(fanout, net))
        widest = max(widest, (fanout, net))
        if fanout > MAX_CLOCK_FANOUT:
            misses.append(f"{clock}: net {net} has fanout {fanout}, more than {MAX_CLOCK_FANOUT}")
        if master == "port":
            continue
        masters[master] = masters.get(master, 0) + 1
        match = TREE_CELL.match(master)
        if master not in CLOCK_GATES and (not match or int(match.group(2)) < 2):
            wrong.setdefault(master, []).append(driver)
    if not seen:
        raise CheckError(f"{corner}: no clock net found")
    for master, drivers in sorted(wrong.items()):
        examples = ", ".join(drivers[:3]) + (", ..." if len(drivers) > 3 else "")
        misses.append(f"{len(drivers)} clock cells are {master}, not a buffer or inverter of drive 2 "
                      f"or more ({examples})")
    session.write_csv(out / "tree.csv", ["clock", "net", "driver", "master", "fanout"], rows)
    return masters, len(seen), widest, misses


def main():
    args = parse_arguments()
    started = time.monotonic()
    try:
        results = session.results_dir(args.level)
        args.odb = str(session.require(args.odb or results / session.STAGES["cts"], "database"))
        args.sdc = args.sdc or str(session.default_sdc(args.level))
        args.parasitics = args.parasitics or session.parasitics_for(args.odb)
        out = Path(args.out or session.BUILD / "physical" / args.level / "clock_tree")
        out.mkdir(parents=True, exist_ok=True)

        rows, macro_rows, misses, cell_rows = [], [], [], []
        for corner in args.corners:
            records = measure_corner(args, corner, out)
            clock_rows, corner_macros, corner_misses = summarize(corner, records, out, tree_paths(corner, args.platform))
            rows += clock_rows
            macro_rows += corner_macros
            misses += corner_misses

            # Judge the tree's cells once, since the netlist is the same at every corner
            if not cell_rows:
                masters, nets, widest, cell_misses = check_cells(corner, records, out)
                misses += cell_misses
                cell_rows.append((corner, masters, nets, widest))
    except CheckError as error:
        print(f"clock_tree: ERROR {error}")
        print("clock_tree: FAIL (the check could not run)")
        return 2

    # summary table
    print()
    print(f"Clock tree of {args.level}, {Path(args.odb).name}, {args.parasitics} parasitics (latencies in ns)")
    header = ["corner", "clock", "period", "flops", "min", "mean", "max", "skew", "port regs", "worst port", "bar"]
    print("".join(f"{h:>11}" for h in header))
    for row in rows:
        print(f"{row[0]:>11}{row[1]:>11}{row[2]:>11.2f}{row[3]:>11}" +
              "".join(f"{v:>11.3f}" for v in row[4:8]) + f"{row[8]:>11}{row[9]:>+11.3f}{row[10]:>11.3f}")
    if macro_rows:
        print()
        print("Macro clock pins (latency: at the pin plus the macro's own clock tree path; "
              "lead: macro latency minus the mean of its capture flops)")
        print(f"{'corner':>7} {'latency':>8} {'-mean':>8} {'capture':>8} {'lead':>8}  pin")
        for corner, clock, pin, value, offset, count, lead, port in macro_rows:
            print(f"{corner:>7} {value:>8.3f} {offset:>+8.3f} {count:>8} {lead or '-':>8}  {pin}")
    print()
    for corner, masters, nets, widest in cell_rows:
        cells = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
        print(f"Tree: {nets} clock nets, widest fanout {widest[0]} ({widest[1]}), cells: {cells}")

    session.write_csv(out / "clock_tree.csv",
                      ["corner", "clock", "period_ns", "flops", "min_ns", "mean_ns", "max_ns", "skew_ns",
                       "port_registers", "worst_port_offset_ns", "port_bar_ns", "worst_port_pin"],
                      [[r[0], r[1], f"{r[2]:.3f}", r[3]] + [f"{v:.4f}" for v in r[4:8]] +
                       [r[8], f"{r[9]:.4f}", f"{r[10]:.3f}", r[11]] for r in rows])
    session.write_csv(out / "macros.csv",
                      ["corner", "clock", "pin", "latency_ns", "minus_mean_flop_ns", "capture_flops",
                       "minus_capture_mean_ns", "port"],
                      [[c, k, p, f"{v:.4f}", f"{o:.4f}", n, lead, port] for c, k, p, v, o, n, lead, port in macro_rows])
    print(f"clock_tree: wrote clock_tree.csv, macros.csv, tree.csv and CORNER_latency.csv in {out}")
    for miss in misses:
        print(f"clock_tree: MISS {miss}")
    elapsed = time.monotonic() - started
    if misses:
        print(f"clock_tree: FAIL ({len(misses)} misses, {elapsed:.0f} s)")
        return 1
    print(f"clock_tree: PASS ({len(args.corners)} corners, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
