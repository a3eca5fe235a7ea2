#!/usr/bin/env python3
# Layer RC correlation against OpenRCX
#
# The flow estimates a net as R = sum(r_layer * length) + sum(r_via * vias) and
# C = sum(c_layer * length). The judged r_layer is measured on OpenRCX's own RC
# segments, from a second extraction with one segment a shape: their resistance
# over their centerline length, summed over the segments that lie on that layer
# alone. Via segments, segments over more than one layer and segments that
# can't be traced to their shapes are left out and counted. c_layer is fitted by
# least squares to the extracted C (ground plus coupling) of every routed net,
# with the lengths of its detailed route. C gets no via term because the
# estimate has none, and so the fitted C carries the vias' share. Nets with a
# non-default rule or a virtual wire are left out, since the table holds
# default-width wires. As cross-checks, not judged, R is also fitted over whole
# nets with a via term, and the ratio of total C to total length is printed
# over nets that run mostly on one layer.

import argparse
import math
import re
import sys
import time
from pathlib import Path

import physical_session as session
from physical_session import CheckError, number

SCRIPT = Path(__file__).resolve().parent / "rc_correlation.tcl"
RECORDS = {"layer": 2, "net": 7, "segments": 6, "end": 0}
TOLERANCE = 0.05

# Each judged coefficient must be known to a fifth of the tolerance
MAX_STANDARD_ERROR = 0.01

# Share of a judged layer's routed length that its own RC segments must cover
MIN_COVERAGE = 0.99

# Layers whose table values the flow's estimates use on each level
JUDGED = {
    "infl_lane": ["Metal2", "Metal3", "Metal4", "Metal5"],
    "infl": ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"],
}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Per-layer R and C of the flow's table against OpenRCX on a routed database.")
    parser.add_argument("--level", default="infl_lane", help="infl_lane or infl")
    parser.add_argument("--odb", help="routed database (default: the level's 6_final.odb)")
    parser.add_argument("--platform", default=str(session.PLATFORM))
    parser.add_argument("--layers", nargs="+", help="layers to judge (default: the level's routing layers)")
    parser.add_argument("--out", help="output folder (default: build/physical/LEVEL/rc_correlation)")
    parser.add_argument("--threads", type=int, default=2)
    return parser.parse_args()


def read_table(path, level):
    """set_layer_rc values of one level: layers in kohm/um and pF/um; vias in kohm and set_wire_rc by 'wire KIND'.

    The table may choose its values by DESIGN_NAME in a switch of one branch a level.
    Lines outside the switch apply to every level."""
    table, vias = {}, {}
    wire_line = re.compile(r"^set_wire_rc\s+-(signal|clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$")
    layer_line = re.compile(r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$")
    via_line = re.compile(r"^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)$")
    switch_line = re.compile(r"^switch\s+-exact\s+--\s+\$::env\(DESIGN_NAME\)\s+\{$")
    branch_line = re.compile(r"^(\S+)\s+\{$")
    blocks, branches = [], []
    for line_number, line in enumerate(session.require(path, "layer RC table").read_text().splitlines(), 1):
        line = line.strip()
        where = f"{path}:{line_number}"

        # follow the blocks of the level switch
        if not line or line.startswith("#"):
            continue
        if line == "}":
            if not blocks:
                raise CheckError(f"{where}: unmatched '}}'")
            blocks.pop()
            continue
        if switch_line.match(line):
            if blocks:
                raise CheckError(f"{where}: a level switch inside another block")
            blocks.append("switch")
            continue
        branch_match = branch_line.match(line)
        if blocks and blocks[-1] == "switch":
            if not branch_match:
                raise CheckError(f"{where}: can't parse '{line}' in the level switch")
            blocks.append("branch " + branch_match.group(1))
            branches.append(branch_match.group(1))
            continue
        if line.startswith("if ") and line.endswith("{"):
            blocks.append("if")
            continue
        if not line.startswith(("set_layer_rc", "set_wire_rc")):
            continue

        # keep the values of this level
        if blocks and blocks[-1] != "branch " + level:
            if blocks[-1].startswith("branch "):
                continue
            raise CheckError(f"{where}: '{line}' is inside a block that is not a level's branch")
        wire_match = wire_line.match(line)
        layer_match, via_match = layer_line.match(line), via_line.match(line)
        if wire_match:
            vias["wire " + wire_match.group(1)] = (number(wire_match.group(2), line), number(wire_match.group(3), line))
        elif layer_match:
            table[layer_match.group(1)] = (number(layer_match.group(2), line), number(layer_match.group(3), line))
        elif via_match:
            vias[via_match.group(1)] = number(via_match.group(2), line)
        else:
            raise CheckError(f"{where}: can't parse '{line}'")
    if blocks:
        raise CheckError(f"{path}: {len(blocks)} blocks are not closed")
    if branches and level not in branches:
        raise CheckError(f"{path} has no layer RC for {level} (levels: {' '.join(branches)})")
    if not table:
        raise CheckError(f"{path} sets no layer RC for {level}")
    return table, vias


def check_units(log, table):
    """The session's own report of the table must show kohm/um and pF/um and the same values."""
    text = log.split("Unit Resistance", 1)
    if len(text) < 2 or "(kohm/um)" not in text[1][:200] or "(pF/um)" not in text[1][:200]:
        raise CheckError("report_layer_rc is missing from the session log or shows other units")
    reported = {}
    for line in text[1].splitlines():
        match = re.match(r"^\s*(\S+)\s*\|\s*(\S+)\s*\|\s*(\S+)\s*$", line)
        if match and match.group(1) in table:
            reported[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    for layer, (r, c) in table.items():
        if layer not in reported:
            raise CheckError(f"report_layer_rc does not list {layer}")
        if abs(reported[layer][0] - r) > 0.01 * r or abs(reported[layer][1] - c) > 0.01 * c:
            raise CheckError(f"{layer}: report_layer_rc shows {reported[layer]}, the table {r, c}")


def solve(matrix, vector):
    """Gaussian elimination with partial pivoting; returns the solution and the inverse."""
    size = len(vector)
    augmented = [row[:] + [vector[i]] + [1.0 if j == i else 0.0 for j in range(size)]
                 for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda i: abs(augmented[i][column]))
        if abs(augmented[pivot][column]) < 1e-12 * max(1.0, abs(augmented[column][column])):
            raise CheckError("the fit is singular: some layer or cut has no independent data")
        augmented[column], augmented[pivot] = augmented[pivot], augmented[column]
        scale = augmented[column][column]
        augmented[column] = [value / scale for value in augmented[column]]
        for i in range(size):
            if i != column and augmented[i][column]:
                factor = augmented[i][column]
                augmented[i] = [a - factor * b for a, b in zip(augmented[i], augmented[column])]
    solution = [augmented[i][size] for i in range(size)]
    inverse = [augmented[i][size + 1:] for i in range(size)]
    return solution, inverse


def fit(rows, targets, names):
    """Least squares of targets on rows; coefficients, standard errors and the relative RMS residual."""
    size = len(names)
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for row, target in zip(rows, targets):
        for i in range(size):
            if row[i]:
                right[i] += row[i] * target
                for j in range(size):
                    normal[i][j] += row[i] * row[j]
    solution, inverse = solve(normal, right)
    residual = 0.0
    for row, target in zip(rows, targets):
        residual += (target - sum(a * b for a, b in zip(row, solution))) ** 2
    freedom = max(1, len(rows) - size)
    variance = residual / freedom
    errors = [math.sqrt(max(0.0, variance * inverse[i][i])) for i in range(size)]
    scale = math.sqrt(sum(t * t for t in targets) / len(targets))
    return solution, errors, math.sqrt(residual / len(targets)) / scale


def single_layer_ratios(nets, layers, share=0.8, shortest=50.0):
    """Total C over total length of the nets that run mostly on each layer."""
    sums = {layer: [0.0, 0.0, 0] for layer in layers}
    for _, _, capacitance, shape in nets:
        total = sum(shape.get(layer, 0.0) for layer in layers)
        if total < shortest:
            continue
        for layer in layers:
            if shape.get(layer, 0.0) >= share * total:
                sums[layer][0] += capacitance
                sums[layer][1] += total
                sums[layer][2] += 1
    return {layer: (c / l if l else math.nan, n) for layer, (c, l, n) in sums.items()}


def read_sums(field, width, where, names):
    """A field 'KEY=v1,v2;KEY=...' as {KEY: [width numbers]}, KEY one of names."""
    sums = {}
    for item in filter(None, field.split(";")):
        key, _, values = item.partition("=")
        values = values.split(",")
        if key not in names or key in sums or len(values) != width:
            raise CheckError(f"{where}: can't parse '{item}'")
        sums[key] = [number(value, where) for value in values]
    return sums


def read_totals(field, width, where):
    """A field 'v1,v2' of width numbers."""
    values = field.split(",")
    if len(values) != width:
        raise CheckError(f"{where}: can't parse '{field}'")
    return [number(value, where) for value in values]


def segment_sums(records, nets, routing, cuts):
    """RC segments of the fitted nets, summed over the nets.

    Returns the sums on each layer alone (count, R, length, R*R, R*length,
    length*length), via segments by cut layer (count, R), segments over more
    than one layer (count, R, and length by layer) and untraced ones (count, R)."""
    by_name = {}
    for name, wires, vias, mixed, mixed_lengths, untraced in records:
        if name in by_name:
            raise CheckError(f"net {name} has two RC segment records")
        by_name[name] = (wires, vias, mixed, mixed_lengths, untraced)
    layers = {layer: [0.0] * 6 for layer in routing}
    via_sums = {cut: [0.0] * 2 for cut in cuts}
    mixed_sums, mixed_lengths, untraced_sums = [0.0] * 2, {layer: 0.0 for layer in routing}, [0.0] * 2
    for name, *_ in nets:
        if name not in by_name:
            raise CheckError(f"net {name} has no RC segment record")
        wires, vias, mixed, lengths, untraced = by_name[name]
        where = f"RC segments of {name}"
        for layer, values in read_sums(wires, 6, where, routing).items():
            layers[layer] = [a + b for a, b in zip(layers[layer], values)]
        for cut, values in read_sums(vias, 2, where, cuts).items():
            via_sums[cut] = [a + b for a, b in zip(via_sums[cut], values)]
        mixed_sums = [a + b for a, b in zip(mixed_sums, read_totals(mixed, 2, where))]
        for layer, values in read_sums(lengths, 1, where, routing).items():
            mixed_lengths[layer] += values[0]
        untraced_sums = [a + b for a, b in zip(untraced_sums, read_totals(untraced, 2, where))]
    return layers, via_sums, (mixed_sums, mixed_lengths), untraced_sums


def ratio(sums):
    """R over length of a layer's segments and its standard error, by the ratio estimator."""
    count, resistance, length, square, product, length_square = sums
    if count < 2 or length <= 0:
        return math.nan, math.inf
    value = resistance / length
    residual = max(0.0, square - 2 * value * product + value * value * length_square)
    return value, math.sqrt(count / (count - 1) * residual) / length


def main():
    args = parse_arguments()
    started = time.monotonic()
    try:
        odb = Path(args.odb or session.results_dir(args.level) / session.STAGES["final"])
        judged = args.layers or JUDGED.get(args.level)
        if not judged:
            raise CheckError(f"no judged layers known for {args.level}: give --layers")
        out = Path(args.out or session.BUILD / "physical" / args.level / "rc_correlation")
        out.mkdir(parents=True, exist_ok=True)
        platform = Path(args.platform)
        table, via_table = read_table(platform / "setRC.tcl", args.level)

        # extract and dump
        records_path = out / "nets.records"
        cell_lib, _ = session.corner_libraries("slow", platform)
        env = {
            "PHYSICAL_CELL_LIB": str(cell_lib),
            "PHYSICAL_ODB": str(session.require(odb, "routed database")),
            "PHYSICAL_SET_RC": str(platform / "setRC.tcl"),
            "PHYSICAL_RCX_RULES": str(session.require(platform / "rcx_patterns.rules", "OpenRCX rules")),
            "PHYSICAL_RECORDS": str(records_path),
            "DESIGN_NAME": args.level,
        }
        print(f"rc_correlation: extracting {odb.name} with {platform / 'rcx_patterns.rules'}, "
              f"table of {args.level}", flush=True)
        log, seconds = session.run_session(SCRIPT, env, out / "extract.log", threads=args.threads)
        print(f"rc_correlation: session took {seconds:.0f} s", flush=True)
        check_units(log, table)
        records = session.read_records(records_path, RECORDS)

        # nets as rows of lengths and via counts
        routing = [name for name, kind in records["layer"] if kind == "routing"]
        cuts = [name for name, kind in records["layer"] if kind == "cut"]
        nets, skipped = [], 0
        for name, resistance, ground, coupling, lengths, vias, flags in records["net"]:
            if flags:
                skipped += 1
                continue
            shape = {}
            for field in filter(None, (lengths + ";" + vias).split(";")):
                key, _, value = field.partition("=")
                if key not in routing and key not in cuts:
                    raise CheckError(f"net {name}: unknown layer {key}")
                shape[key] = number(value, f"net {name}")
            if not shape:
                continue
            nets.append((name, number(resistance, name), number(ground, name) + number(coupling, name), shape))
        if not nets:
            raise CheckError("no routed net to fit")
        print(f"rc_correlation: {len(nets)} nets fitted, {skipped} left out (non-default rule or virtual wire)",
              flush=True)

        # fit the flow's estimate to the extraction
        length = {layer: sum(net[3].get(layer, 0.0) for net in nets) for layer in routing}
        count = {cut: sum(net[3].get(cut, 0.0) for net in nets) for cut in cuts}
        layers = [layer for layer in routing if length[layer] > 0]
        names = layers + [cut for cut in cuts if count[cut] > 0]
        rows = [[net[3].get(name, 0.0) for name in names] for net in nets]
        r_fit, r_error, r_residual = fit(rows, [net[1] for net in nets], names)
        c_fit, c_error, c_residual = fit([row[:len(layers)] for row in rows], [net[2] for net in nets], layers)
        mostly = single_layer_ratios(nets, layers)

        # measure R on the RC segments of the same nets
        segments, via_segments, (mixed, mixed_lengths), untraced = segment_sums(
            records["segments"], nets, routing, cuts)
        r_segment = {layer: ratio(segments[layer]) for layer in routing}
        segment_r = (sum(values[1] for values in segments.values())
                     + sum(values[1] for values in via_segments.values()) + mixed[1] + untraced[1])
        net_r = sum(net[1] for net in nets)

        # check that both extractions hold the same resistance
        print(f"rc_correlation: RC segments hold {segment_r:.0f} ohm, the nets' totals {net_r:.0f} ohm", flush=True)
        if abs(segment_r - net_r) > 0.001 * net_r:
            raise CheckError("the RC segments' resistance does not add up to the nets' total resistance")
    except CheckError as error:
        print(f"rc_correlation: ERROR {error}")
        print("rc_correlation: FAIL (the check could not run)")
        return 2

    # Compare in ohm/um and fF/um; the table is in kohm/um and pF/um
    total = sum(length.values())
    misses, csv_rows = [], []
    print()
    print(f"Layer RC of {args.level}, {odb.name}: OpenRCX against the {args.level} table of setRC.tcl")
    print(f"{'layer':>10} {'length um':>11} {'share':>6} {'covered':>7} {'R segment':>10} {'error':>6} "
          f"{'R fit':>9} {'R table':>9} {'R diff':>7} {'C fit':>9} {'C table':>9} {'C diff':>7} {'C mostly':>9}  "
          f"judged")
    print(f"{'':>10} {'':>11} {'':>6} {'':>7} {'ohm/um':>10} {'':>6} {'ohm/um':>9} {'ohm/um':>9} {'':>7} "
          f"{'fF/um':>9} {'fF/um':>9} {'':>7} {'fF/um':>9}")
    for i, layer in enumerate(layers):
        r, r_standard_error = r_segment[layer]
        c = c_fit[i]
        measured = segments[layer][2]
        covered = measured / length[layer]
        r_table, c_table = (value * 1000.0 for value in table.get(layer, (math.nan, math.nan)))
        r_diff = r_table / r - 1 if r > 0 else math.inf
        c_diff = c_table / c - 1 if c > 0 else math.inf
        is_judged = layer in judged
        print(f"{layer:>10} {length[layer]:>11.0f} {length[layer] / total:>6.1%} {covered:>7.1%} {r:>10.5f} "
              f"{r_standard_error / r if r > 0 else math.inf:>6.2%} {r_fit[i]:>9.5f} {r_table:>9.5f} {r_diff:>+7.1%} "
              f"{c:>9.4f} {c_table:>9.4f} {c_diff:>+7.1%} {mostly[layer][0]:>9.4f}  {'yes' if is_judged else 'no'}")
        csv_rows.append([layer, f"{length[layer]:.1f}", f"{r_fit[i]:.6f}", f"{r_error[i]:.6f}", f"{r_table:.6f}",
                         f"{r_diff:.4f}", f"{c:.6f}", f"{c_error[i]:.6f}", f"{c_table:.6f}", f"{c_diff:.4f}",
                         f"{mostly[layer][0]:.6f}", mostly[layer][1], "yes" if is_judged else "no",
                         f"{r:.6f}", f"{r_standard_error:.6f}", f"{measured:.1f}", int(segments[layer][0])])
        if not is_judged:
            continue
        if not segments[layer][0]:
            misses.append(f"{layer} R: no RC segment lies on this layer alone")
        elif covered < MIN_COVERAGE:
            misses.append(f"{layer} R: its own RC segments cover only {covered:.1%} of its routed length")
        for what, value, error in (("R", r, r_standard_error), ("C", c, c_error[i])):
            if not value > 0 or error > MAX_STANDARD_ERROR * value:
                misses.append(f"{layer} {what}: the measurement can't resolve it ({value:.4g} +- {error:.2g})")
        if not abs(r_diff) <= TOLERANCE:
            misses.append(f"{layer} R: table {r_table:.5f} ohm/um is {r_diff:+.1%} from OpenRCX {r:.5f}")
        if not abs(c_diff) <= TOLERANCE:
            misses.append(f"{layer} C: table {c_table:.4f} fF/um is {c_diff:+.1%} from OpenRCX {c:.4f}")
    for layer in judged:
        if layer not in layers:
            misses.append(f"{layer}: no routed wire to measure")
    print()
    on_layer = [sum(values[i] for values in segments.values()) for i in range(3)]
    via_count = sum(values[0] for values in via_segments.values())
    via_r = sum(values[1] for values in via_segments.values())
    print(f"RC segments on one layer: {on_layer[0]:.0f}, {on_layer[1]:.0f} ohm over {on_layer[2]:.0f} um")
    print(f"Left out: {via_count:.0f} via segments ({via_r:.0f} ohm), {mixed[0]:.0f} over more than one layer "
          f"({mixed[1]:.0f} ohm, {sum(mixed_lengths.values()):.0f} um), {untraced[0]:.0f} untraced "
          f"({untraced[1]:.0f} ohm)")
    via_mean = {cut: r / n if n else math.nan for cut, (n, r) in via_segments.items()}
    print("Via R, not judged (fit, segments, table): " +
          ", ".join(f"{name} {r_fit[i]:.2f}, {via_mean[name]:.2f}, {via_table.get(name, math.nan) * 1000:.2f} ohm"
                    for i, name in enumerate(names) if name in cuts))
    average_r = sum(r_segment[layer][0] * length[layer] for layer in layers) / total
    average_c = sum(c_fit[i] * length[layer] for i, layer in enumerate(layers)) / total
    signal = via_table.get("wire signal")
    if signal:
        print(f"Length-weighted wire, not judged: R {average_r:.4f} ohm/um, C {average_c:.4f} fF/um; "
              f"set_wire_rc -signal {signal[0] * 1000:.4f} ohm/um, {signal[1] * 1000:.4f} fF/um")
    print(f"Fit residual (RMS over RMS): R {r_residual:.2%}, C {c_residual:.2%}")
    session.write_csv(out / "rc_correlation.csv",
                      ["layer", "length_um", "r_fit_ohm_per_um", "r_error", "r_table_ohm_per_um", "r_diff",
                       "c_fit_ff_per_um", "c_error", "c_table_ff_per_um", "c_diff", "c_mostly_ff_per_um",
                       "mostly_nets", "judged", "r_segment_ohm_per_um", "r_segment_error",
                       "r_segment_length_um", "r_segments"], csv_rows)
    print(f"rc_correlation: wrote {out / 'rc_correlation.csv'}")
    for miss in misses:
        print(f"rc_correlation: MISS {miss}")
    elapsed = time.monotonic() - started
    if misses:
        print(f"rc_correlation: FAIL ({len(misses)} misses, {elapsed:.0f} s)")
        return 1
    print(f"rc_correlation: PASS ({len(judged)} layers within {TOLERANCE:.0%}, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
