#!/usr/bin/env python3
# Layer RC correlation against OpenRCX
#
# The flow estimates a net as R = sum(r_layer * length) + sum(r_via * vias) and
# C = sum(c_layer * length). Each routed database is extracted twice, the second
# time with one RC segment a shape, and r_layer and c_layer are measured on the
# segments that lie on that layer alone: their resistance, and their capacitance
# to ground plus coupling counted in full, each summed and divided by their summed
# centerline length. Every micron of a layer weighs the same, which is what the
# estimate needs to get each layer's total right.
#
# Judged, on every database given and every judged layer: the table's r and c lie
# within 5% of that database's measurement, the layer's own segments cover 99% of
# its routed length, the segments add up to the nets' extracted totals, and under
# 1% of the capacitance lies on via or untraced segments, which no layer value
# carries. Nets with a non-default rule or a virtual wire are left out, since the
# table holds default-width wires.
#
# With --refit (make rc-fit), the measurement pooled over all the databases is
# judged in place of setRC.tcl's table and, if it passes and each value has a
# standard error under 2%, written into flow/platform/derive_platform.py as the
# level's table. The least-squares fit of C to whole nets is printed as a
# cross-check, not judged. It trades layers that share nets against each other and
# rests on the few hundred longest nets, so at the top it moved by 6% on Metal2
# from one run to the next (implementation flow, Layer RC table).

import argparse
import json
import math
import re
import sys
import time
from pathlib import Path

import physical_session as session
from physical_session import CheckError, number

SCRIPT = Path(__file__).resolve().parent / "rc_correlation.tcl"
DERIVE = session.ROOT / "flow" / "platform" / "derive_platform.py"
RECORDS = {"layer": 2, "net": 7, "segment": 7, "end": 0}
TOLERANCE = 0.05

# A refitted value must be known to 2%, so that another run of the same layout
# stays within the tolerance at two and a half standard errors
MAX_STANDARD_ERROR = 0.02

# Share of a judged layer's routed length that its own RC segments must cover
MIN_COVERAGE = 0.99

# Share of the extracted capacitance that may lie outside every layer's segments
MAX_UNCARRIED = 0.01

# Segment lengths of the not-judged breakdown, in um
LENGTH_CLASSES = [(0.0, 2.0), (2.0, 10.0), (10.0, 50.0), (50.0, math.inf)]

# Layers whose table values the flow's estimates use on each level
JUDGED = {
    "infl_lane": ["Metal2", "Metal3", "Metal4", "Metal5"],
    "infl": ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"],
}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Per-layer R and C of the flow's table against OpenRCX on routed databases.")
    parser.add_argument("--level", default="infl_lane", help="infl_lane or infl")
    parser.add_argument("--odb", nargs="+", help="routed databases (default: the level's 6_final.odb)")
    parser.add_argument("--platform", default=str(session.PLATFORM))
    parser.add_argument("--layers", nargs="+", help="layers to judge (default: the level's routing layers)")
    parser.add_argument("--refit", metavar="RUNS",
                        help="write the pooled measurement into derive_platform.py as the level's table, "
                             "RUNS naming the runs of the databases (for example 'runs Top 10 and Top 11')")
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


def ratio(sums):
    """A sum over the summed length of a layer's segments, and its standard error, by the ratio estimator."""
    count, resistance, length, square, product, length_square = sums
    if count < 2 or length <= 0:
        return math.nan, math.inf
    value = resistance / length
    residual = max(0.0, square - 2 * value * product + value * value * length_square)
    return value, math.sqrt(count / (count - 1) * residual) / length


def read_nets(records, routing, cuts):
    """Measured nets as (name, R, C, lengths and vias by layer); also the count left out."""
    nets, skipped = [], 0
    for name, resistance, ground, coupling, lengths, vias, flags in records:
        if flags:
            skipped += 1
            continue
        shape = {}
        for field in filter(None, (lengths + ";" + vias).split(";")):
            key, _, value = field.partition("=")
            if key not in routing and key not in cuts:
                raise CheckError(f"net {name}: unknown layer {key}")
            shape[key] = number(value, f"net {name}")
        if shape:
            nets.append((name, number(resistance, name), number(ground, name) + number(coupling, name), shape))
    if not nets:
        raise CheckError("no routed net to measure")
    return nets, skipped


def segment_sums(records, nets, routing, cuts):
    """RC segments of the measured nets, summed by what they span.

    Wires on one layer: count, R, length, C, ground C, R*R, R*length, length*length,
    C*C, C*length, and length and C by length class. Vias by cut layer, segments
    over more than one shape and untraced ones: count, R, C."""
    names = {net[0] for net in nets}
    seen = set()
    wires = {layer: [0.0] * (10 + 2 * len(LENGTH_CLASSES)) for layer in routing}
    others = {("via", cut): [0.0] * 3 for cut in cuts}
    others[("mixed", "-")] = [0.0] * 3
    others[("untraced", "-")] = [0.0] * 3
    for name, kind, layer, length, resistance, capacitance, ground in records:
        seen.add(name)
        if name not in names:
            continue
        where = f"RC segment of {name}"
        length, resistance = number(length, where), number(resistance, where)
        capacitance, ground = number(capacitance, where), number(ground, where)
        if kind == "wire" and layer in wires:
            sums = wires[layer]
            values = [1, resistance, length, capacitance, ground, resistance * resistance, resistance * length,
                      length * length, capacitance * capacitance, capacitance * length]
            for i, value in enumerate(values):
                sums[i] += value
            for i, (shortest, longest) in enumerate(LENGTH_CLASSES):
                if shortest <= length < longest:
                    sums[10 + 2 * i] += length
                    sums[11 + 2 * i] += capacitance
        elif (kind, layer) in others:
            sums = others[(kind, layer)]
            sums[0] += 1
            sums[1] += resistance
            sums[2] += capacitance
        else:
            raise CheckError(f"{where}: unknown span {kind} {layer}")
    missing = names - seen
    if missing:
        raise CheckError(f"{len(missing)} nets have no RC segment record, first {sorted(missing)[0]}")
    return wires, others


def measure(odb, level, platform, out, threads):
    """Extract one routed database and sum what the judgement and the report need."""
    records_path = out / "nets.records"
    cell_lib, _ = session.corner_libraries("slow", platform)
    env = {
        "PHYSICAL_CELL_LIB": str(cell_lib),
        "PHYSICAL_ODB": str(session.require(odb, "routed database")),
        "PHYSICAL_SET_RC": str(platform / "setRC.tcl"),
        "PHYSICAL_RCX_RULES": str(session.require(platform / "rcx_patterns.rules", "OpenRCX rules")),
        "PHYSICAL_RECORDS": str(records_path),
        "DESIGN_NAME": level,
    }
    print(f"rc_correlation: extracting {odb} with {platform / 'rcx_patterns.rules'}", flush=True)
    log, seconds = session.run_session(SCRIPT, env, out / "extract.log", threads=threads)
    print(f"rc_correlation: session took {seconds:.0f} s", flush=True)
    records = session.read_records(records_path, RECORDS)
    routing = [name for name, kind in records["layer"] if kind == "routing"]
    cuts = [name for name, kind in records["layer"] if kind == "cut"]
    nets, skipped = read_nets(records["net"], routing, cuts)
    print(f"rc_correlation: {len(nets)} nets measured, {skipped} left out (non-default rule or virtual wire)",
          flush=True)
    wires, others = segment_sums(records["segment"], nets, routing, cuts)
    del records

    # check that both extractions hold the same resistance and capacitance
    for what, index, segment_index, other_index in (("resistance", 1, 1, 1), ("capacitance", 2, 3, 2)):
        net_total = sum(net[index] for net in nets)
        segment_total = (sum(sums[segment_index] for sums in wires.values())
                         + sum(sums[other_index] for sums in others.values()))
        print(f"rc_correlation: RC segments hold {segment_total:.0f}, the nets' totals {net_total:.0f} "
              f"({'ohm' if index == 1 else 'fF'})", flush=True)
        if abs(segment_total - net_total) > 0.001 * net_total:
            raise CheckError(f"the RC segments' {what} does not add up to the nets' total {what}")

    # whole-net least-squares fit of C, as a cross-check
    length = {layer: sum(net[3].get(layer, 0.0) for net in nets) for layer in routing}
    layers = [layer for layer in routing if length[layer] > 0]
    rows = [[net[3].get(layer, 0.0) for layer in layers] for net in nets]
    net_fit, _, net_residual = fit(rows, [net[2] for net in nets], layers)
    return {
        "odb": odb,
        "log": log,
        "layers": layers,
        "length": length,
        "nets": {layer: sum(1 for net in nets if net[3].get(layer, 0.0) > 0) for layer in layers},
        "capacitance": sum(net[2] for net in nets),
        "wires": wires,
        "others": others,
        "net_fit": dict(zip(layers, net_fit)),
        "net_residual": net_residual,
    }


def values_of(sums):
    """R in ohm/um and C in fF/um of a layer's segment sums, with their standard errors."""
    count, resistance, length, capacitance, ground, r_square, r_length, length_square, c_square, c_length = sums[:10]
    return (ratio((count, resistance, length, r_square, r_length, length_square)),
            ratio((count, capacitance, length, c_square, c_length, length_square)))


def judge(measured, table, via_table, judged, label):
    """Print one database's measurement against the table; returns the misses and CSV rows."""
    layers, length, wires = measured["layers"], measured["length"], measured["wires"]
    total = sum(length.values())
    misses, rows = [], []
    print()
    print(f"Layer RC on {label}: OpenRCX segments against the table")
    print(f"{'layer':>10} {'nets':>6} {'length um':>10} {'share':>6} {'covered':>7} {'R':>8} {'error':>6} "
          f"{'R table':>8} {'R diff':>7} {'C':>7} {'error':>6} {'C table':>7} {'C diff':>7} {'coupling':>8} "
          f"{'net fit':>7}  judged")
    print(f"{'':>10} {'':>6} {'':>10} {'':>6} {'':>7} {'ohm/um':>8} {'':>6} {'ohm/um':>8} {'':>7} {'fF/um':>7} "
          f"{'':>6} {'fF/um':>7} {'':>7} {'of C':>8} {'fF/um':>7}")
    for layer in layers:
        sums = wires[layer]
        (r, r_error), (c, c_error) = values_of(sums)
        covered = sums[2] / length[layer]
        coupling = 1 - sums[4] / sums[3] if sums[3] > 0 else math.nan
        r_table, c_table = (value * 1000.0 for value in table.get(layer, (math.nan, math.nan)))
        r_diff = r_table / r - 1 if r > 0 else math.inf
        c_diff = c_table / c - 1 if c > 0 else math.inf
        is_judged = layer in judged
        print(f"{layer:>10} {measured['nets'][layer]:>6} {length[layer]:>10.0f} {length[layer] / total:>6.1%} "
              f"{covered:>7.1%} {r:>8.5f} {r_error / r if r > 0 else math.inf:>6.2%} {r_table:>8.5f} "
              f"{r_diff:>+7.1%} {c:>7.4f} {c_error / c if c > 0 else math.inf:>6.2%} {c_table:>7.4f} "
              f"{c_diff:>+7.1%} {coupling:>8.1%} {measured['net_fit'][layer]:>7.4f}  {'yes' if is_judged else 'no'}")
        rows.append([label, layer, measured["nets"][layer], f"{length[layer]:.1f}", f"{covered:.4f}",
                     f"{r:.6f}", f"{r_error:.6f}", f"{r_table:.6f}", f"{r_diff:.4f}",
                     f"{c:.6f}", f"{c_error:.6f}", f"{c_table:.6f}", f"{c_diff:.4f}",
                     f"{coupling:.4f}", f"{measured['net_fit'][layer]:.6f}", "yes" if is_judged else "no"])
        if not is_judged:
            continue
        if not sums[0]:
            misses.append(f"{label}: {layer}: no RC segment lies on this layer alone")
        elif covered < MIN_COVERAGE:
            misses.append(f"{label}: {layer}: its own RC segments cover only {covered:.1%} of its routed length")
        for what, value in (("R", r), ("C", c)):
            if not value > 0:
                misses.append(f"{label}: {layer} {what}: no value measured")
        if not abs(r_diff) <= TOLERANCE:
            misses.append(f"{label}: {layer} R: table {r_table:.5f} ohm/um is {r_diff:+.1%} from OpenRCX {r:.5f}")
        if not abs(c_diff) <= TOLERANCE:
            misses.append(f"{label}: {layer} C: table {c_table:.4f} fF/um is {c_diff:+.1%} from OpenRCX {c:.4f}")
    for layer in judged:
        if layer not in layers:
            misses.append(f"{label}: {layer}: no routed wire to measure")

    # C by segment length, not judged
    print()
    print("C by segment length, not judged: fF/um (share of the layer's length)")
    print(f"{'layer':>10} " + " ".join(f"{f'{a:g} to {b:g} um' if b < math.inf else f'{a:g} um and over':>17}"
                                         for a, b in LENGTH_CLASSES))
    for layer in layers:
        sums = wires[layer]
        cells = []
        for i in range(len(LENGTH_CLASSES)):
            class_length, class_c = sums[10 + 2 * i], sums[11 + 2 * i]
            cells.append(f"{class_c / class_length:.4f} ({class_length / sums[2]:4.0%})" if class_length else "-")
        print(f"{layer:>10} " + " ".join(f"{cell:>17}" for cell in cells))

    # segments that no layer carries
    others = measured["others"]
    vias = [(key[1], sums) for key, sums in others.items() if key[0] == "via" and sums[0]]
    uncarried = sum(sums[2] for sums in others.values())
    print()
    print(f"Left out: {sum(s[0] for _, s in vias):.0f} via segments ({sum(s[1] for _, s in vias):.0f} ohm, "
          f"{sum(s[2] for _, s in vias):.1f} fF), {others[('mixed', '-')][0]:.0f} over more than one shape, "
          f"{others[('untraced', '-')][0]:.0f} untraced; {uncarried / measured['capacitance']:.2%} of C")
    print("Via R, not judged (segments, table): " +
          ", ".join(f"{cut} {s[1] / s[0]:.2f}, {via_table.get(cut, math.nan) * 1000:.2f} ohm" for cut, s in vias))
    print(f"Whole-net fit of C, not judged: residual {measured['net_residual']:.2%} (RMS over RMS)")
    if uncarried > MAX_UNCARRIED * measured["capacitance"]:
        misses.append(f"{label}: {uncarried / measured['capacitance']:.2%} of the extracted C lies on via or "
                      f"untraced segments, which no layer value carries")
    return misses, rows


def pool(measurements):
    """Segment sums and routed lengths added over every database."""
    layers = [layer for layer in measurements[0]["layers"] if all(layer in m["layers"] for m in measurements)]
    wires = {layer: [sum(values) for values in zip(*(m["wires"][layer] for m in measurements))] for layer in layers}
    length = {layer: sum(m["length"][layer] for m in measurements) for layer in layers}
    return layers, wires, length


def print_pooled(measurements, pooled):
    layers, wires, length = pooled
    print()
    print(f"Pooled over {len(measurements)} databases, and each database's measurement against it")
    print(f"{'layer':>10} {'length um':>10} {'R':>8} {'error':>6} {'C':>7} {'error':>6}  " +
          " ".join(f"{f'R{i}':>6} {f'C{i}':>6}" for i in range(1, len(measurements) + 1)))
    print(f"{'':>10} {'':>10} {'ohm/um':>8} {'':>6} {'fF/um':>7} {'':>6}")
    for layer in layers:
        (r, r_error), (c, c_error) = values_of(wires[layer])
        cells = []
        for measured in measurements:
            (r_one, _), (c_one, _) = values_of(measured["wires"][layer])
            cells.append(f"{r_one / r - 1:>+6.1%} {c_one / c - 1:>+6.1%}")
        print(f"{layer:>10} {length[layer]:>10.0f} {r:>8.5f} {r_error / r:>6.2%} {c:>7.4f} {c_error / c:>6.2%}  " +
              " ".join(cells))


def refit_table(pooled, judged, table):
    """The pooled R and C of the judged layers as derive_platform.py writes them (kohm/um, pF/um)."""
    layers, wires, _ = pooled
    refit = dict(table)
    for layer in judged:
        if layer not in layers:
            raise CheckError(f"{layer} has no routed wire in every database, so it can't be refitted")
        (r, r_error), (c, c_error) = values_of(wires[layer])
        for what, value, error in (("R", r, r_error), ("C", c, c_error)):
            if not value > 0 or error > MAX_STANDARD_ERROR * value:
                raise CheckError(f"pooled {layer} {what} is not known well enough to refit ({value:.4g} +- "
                                 f"{error:.2g}): add databases")
        refit[layer] = (float(f"{r / 1000.0:.3e}"), float(f"{c / 1000.0:.3e}"))
    return refit


def write_table(level, table, judged, runs, pooled):
    """Replace the level's entry of CORRELATED in derive_platform.py."""
    text = session.require(DERIVE, "platform script").read_text()

    # Look for the entry inside CORRELATED only, since other tables of the script have
    # entries of the same form
    block = re.search(r"^CORRELATED = \{\n.*?^\}\n", text, re.S | re.M)
    if block is None:
        raise CheckError(f"{DERIVE} has no CORRELATED table")
    entry = re.compile(rf'^    "{re.escape(level)}": \{{\n.*?^    \}},\n', re.S | re.M)
    if len(entry.findall(block.group(0))) != 1:
        raise CheckError(f"{DERIVE} has no single entry for {level} in CORRELATED")
    layers, _, length = pooled
    meters = [length[layer] / 1e6 for layer in judged]
    source = (f"OpenRCX segments of routed {level}, {runs}, {min(meters):.2f} to {max(meters):.2f} m of wire "
              f"a layer (make rc-fit)")
    lines = [f'    "{level}": {{',
             "        # Written by scripts/rc_correlation.py --refit (make rc-fit)",
             f"        \"source\": {json.dumps(source)},",
             '        "layers": {']
    lines += [f'            "{layer}": ({table[layer][0]:.3e}, {table[layer][1]:.3e}),' for layer in judged]
    lines += ["        },", "    },", ""]
    table_text = entry.sub(lambda _: "\n".join(lines), block.group(0))
    DERIVE.write_text(text[:block.start()] + table_text + text[block.end():])
    print(f"rc_correlation: wrote the {level} table into {DERIVE} ({source})")


def main():
    args = parse_arguments()
    started = time.monotonic()
    try:
        odbs = [Path(odb) for odb in (args.odb or [session.results_dir(args.level) / session.STAGES["final"]])]
        judged = args.layers or JUDGED.get(args.level)
        if not judged:
            raise CheckError(f"no judged layers known for {args.level}: give --layers")
        out = Path(args.out or session.BUILD / "physical" / args.level / "rc_correlation")
        platform = Path(args.platform)
        table, via_table = read_table(platform / "setRC.tcl", args.level)
        print(f"rc_correlation: {len(odbs)} routed databases of {args.level}, table of {platform / 'setRC.tcl'}",
              flush=True)

        # extract every database
        measurements = []
        for index, odb in enumerate(odbs, 1):
            folder = out / f"database{index}"
            folder.mkdir(parents=True, exist_ok=True)
            measured = measure(odb, args.level, platform, folder, args.threads)
            check_units(measured["log"], table)
            measurements.append(measured)
        pooled = pool(measurements)
        if args.refit:
            table = refit_table(pooled, judged, table)
            print(f"rc_correlation: judging the pooled table in place of setRC.tcl's", flush=True)
    except CheckError as error:
        print(f"rc_correlation: ERROR {error}")
        print("rc_correlation: FAIL (the check could not run)")
        return 2

    # judge each database on its own; the table is in kohm/um and pF/um
    misses, csv_rows = [], []
    for index, measured in enumerate(measurements, 1):
        found, rows = judge(measured, table, via_table, judged, f"database {index} ({measured['odb']})")
        misses += found
        csv_rows += rows
    if len(measurements) > 1:
        print_pooled(measurements, pooled)
    session.write_csv(out / "rc_correlation.csv",
                      ["database", "layer", "nets", "length_um", "covered", "r_ohm_per_um", "r_error",
                       "r_table_ohm_per_um", "r_diff", "c_ff_per_um", "c_error", "c_table_ff_per_um", "c_diff",
                       "coupling_share", "c_net_fit_ff_per_um", "judged"], csv_rows)
    print(f"rc_correlation: wrote {out / 'rc_correlation.csv'}")
    for miss in misses:
        print(f"rc_correlation: MISS {miss}")
    elapsed = time.monotonic() - started
    if args.refit and not misses:
        try:
            write_table(args.level, table, judged, args.refit, pooled)
        except CheckError as error:
            print(f"rc_correlation: ERROR {error}")
            print("rc_correlation: FAIL (the table could not be written)")
            return 2
    if misses:
        if args.refit:
            print("rc_correlation: the pooled table was not written")
        print(f"rc_correlation: FAIL ({len(misses)} misses, {elapsed:.0f} s)")
        return 1
    databases = f"{len(measurements)} database{'s' if len(measurements) > 1 else ''}"
    print(f"rc_correlation: PASS ({len(judged)} layers within {TOLERANCE:.0%} on {databases}, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
