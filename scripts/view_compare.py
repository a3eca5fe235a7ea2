#!/usr/bin/env python3
# Views against sign-off's port timing

import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# view corner, sign-off corner, cells' corner, SRAMs' corner, sign-off's role
CORNERS = [
    ("slow", "slow_1p08V_125C", "slow_1p08V_125C", "slow_1p08V_125C", "slow"),
    ("fast", "fast_1p32V_m40C", "fast_1p32V_m40C", "fast_1p32V_m55C", "fast"),
    ("typ", "typ_1p20V_25C", "typ_1p20V_25C", "typ_1p20V_25C", "typical"),
]

KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}


class ViewError(Exception):
    pass


def tokens(text, path):
    position = 0
    pattern = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse_liberty(path):
    """Groups as (name, arguments, attributes, children); attributes keep the last value."""
    stream = list(tokens(open(path).read(), path))
    position = 0

    def group():
        nonlocal position
        attributes = {}
        children = []
        while position < len(stream):
            token = stream[position]
            if token == "}":
                position += 1
                return attributes, children
            name = token
            position += 1
            following = stream[position] if position < len(stream) else ""
            if following == ":":
                # Liberty lets a simple attribute end at its line without ';'
                value = stream[position + 1]
                if value in "{}();:,":
                    raise ViewError(f"{path}: attribute {name} has no value")
                attributes[name] = value.strip('"')
                position += 3 if stream[position + 2] == ";" else 2
            elif following == "(":
                end = stream.index(")", position)
                arguments = [item.strip('"') for item in stream[position + 1:end] if item != ","]
                position = end + 1
                if stream[position] == "{":
                    position += 1
                    child_attributes, child_children = group()
                    children.append((name, arguments, child_attributes, child_children))
                elif stream[position] == ";":
                    position += 1
                    attributes.setdefault(name, arguments)
                    children.append((name, arguments, {}, []))
                else:
                    raise ViewError(f"{path}: group {name} is neither opened nor ended")
            else:
                raise ViewError(f"{path}: unexpected '{following}' after {name}")
        return attributes, children

    attributes, children = group()
    if len(children) != 1 or children[0][0] != "library":
        raise ViewError(f"{path}: no single library group")
    return children[0]


def numbers(arguments, path, what):
    try:
        return [float(value) for item in arguments for value in item.split(",") if value.strip()]
    except ValueError:
        raise ViewError(f"{path}: unreadable numbers in {what}")


def table_value(group, load, path, what):
    name, arguments, attributes, children = group
    values = None
    index = None
    for child in children:
        if child[0] == "values":
            values = numbers(child[1], path, what)
        elif child[0] == "index_1":
            index = numbers(child[1], path, what)
    if values is None:
        raise ViewError(f"{path}: {what} has no values")
    if index is None:
        if len(values) != 1:
            raise ViewError(f"{path}: {what} has {len(values)} values and no index")
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise ViewError(f"{path}: {what} has {len(values)} values on {len(index)} loads")
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            break
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def view_arcs(path, load):
    """{(port, kind, clock, edge): value} of a view's port arcs, in ns."""
    name, arguments, attributes, children = parse_liberty(path)
    cells = [child for child in children if child[0] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, expected one")
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins.extend(group for group in child[3] if group[0] == "pin")
    arcs = {}
    clock_paths = {}
    for pin in pins:
        port = pin[1][0]
        # An output's tables take the whole net's capacitance, and the view gives the
        # block's own wire to the pin as the pin's capacitance, which a timing tool adds
        # to the load that it is given (OpenSTA does); read the tables so.
        own = 0.0
        if pin[2].get("direction") == "output":
            try:
                own = float(pin[2].get("capacitance", "0"))
            except ValueError:
                raise ViewError(f"{path}: pin {port} has an unreadable capacitance")
        for timing in (group for group in pin[3] if group[0] == "timing"):
            kind = timing[2].get("timing_type", "")
            if kind.endswith("clock_tree_path"):
                for table in timing[3]:
                    clock_paths[(port, kind, table[0])] = table_value(table, load, path, f"{port} {kind}")
                continue
            if kind not in KINDS:
                raise ViewError(f"{path}: pin {port} has an arc of type '{kind}', which is not compared")
            clock = timing[2].get("related_pin")
            if not clock:
                raise ViewError(f"{path}: pin {port} has a {kind} arc without related_pin")
            tables = {"rise_constraint": "rise", "fall_constraint": "fall"} if KINDS[kind] != "clock_to_output" \
                else {"cell_rise": "rise", "cell_fall": "fall"}
            found = 0
            for table in timing[3]:
                if table[0] in tables:
                    arcs[(port, KINDS[kind], clock, tables[table[0]])] = \
                        table_value(table, load + own, path, f"{port} {kind} {table[0]}")
                    found += 1
            if found == 0:
                raise ViewError(f"{path}: pin {port} {kind} has no delay or constraint table")
    if not arcs:
        raise ViewError(f"{path}: no port arcs")
    return arcs, clock_paths


def sdc_load(path):
    loads = re.findall(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]", open(path).read(), re.M)
    if len(loads) != 1:
        raise ViewError(f"{path}: expected one set_load on all outputs, found {len(loads)}")
    return float(loads[0])


def sdc_derates(path):
    """{early, late} of the SDC's cell and net derates, which must agree."""
    found = {}
    for side, value, kind in re.findall(r"^\s*set_timing_derate\s+-(early|late)\s+(\S+)\s+-(cell_delay|net_delay)\s*$",
                                        open(path).read(), re.M):
        found.setdefault(side, set()).add(float(value))
    if sorted(found) != ["early", "late"] or any(len(values) != 1 for values in found.values()):
        raise ViewError(f"{path}: expected one early and one late derate for cells and nets, found {found}")
    return {side: values.pop() for side, values in found.items()}


def signoff_timing(arguments, corner, arcs, folder):
    view, signoff, cells, srams, role = corner
    spef = os.path.join(arguments.extraction, "parasitics", f"{signoff}.spef")
    if not os.path.isfile(spef):
        raise ViewError(f"no SPEF of corner {signoff}: {spef}")
    platform = os.path.join(arguments.platform, "lib")
    libs = [os.path.join(platform, f"sg13g2_stdcell_{cells}.lib")]
    if arguments.level == "infl_lane":
        libs += [os.path.join(platform, f"RM_IHPSG13_1P_2048x64_c2_bm_bist_{srams}.lib"),
                 os.path.join(platform, f"RM_IHPSG13_1P_512x16_c2_bm_bist_{srams}.lib")]
    else:
        libs.append(os.path.join(arguments.lane_views, f"infl_lane_{view}.lib"))
    for lib in libs:
        if not os.path.isfile(lib):
            raise ViewError(f"missing library {lib}")
    requests = os.path.join(folder, f"arcs_{view}.txt")
    with open(requests, "w") as sink:
        for port, kind, clock, edge in sorted(arcs):
            sink.write(f"{{{port}}} {kind} {clock} {edge}\n")
            if kind == "clock_to_output":
                sink.write(f"{{{port}}} clock_to_output_min {clock} {edge}\n")
    result = os.path.join(folder, f"signoff_{view}.tsv")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, VIEW_COMPARE_OUT=result, VIEW_COMPARE_LIBS=" ".join(libs),
                       VIEW_COMPARE_ODB=arguments.odb, VIEW_COMPARE_SPEF=spef, VIEW_COMPARE_SDC=arguments.sdc,
                       VIEW_COMPARE_ROOT=ROOT, VIEW_COMPARE_ARCS=requests,
                       VIEW_COMPARE_DERATES="1", SIGNOFF_CORNER=signoff, SIGNOFF_ROLE=role, SIGNOFF_MODE="func")
    log = os.path.join(folder, f"signoff_{view}.log")
    print(f"view_compare: timing {arguments.level} at {signoff} (log {log})", flush=True)
    with open(log, "w") as sink:
        status = subprocess.run(["openroad", "-threads", "1", "-no_init", "-exit",
                                 os.path.join(ROOT, "scripts", "view_compare.tcl")],
                                stdout=sink, stderr=subprocess.STDOUT, env=environment,
                                timeout=arguments.timeout).returncode
    if status != 0 or not os.path.isfile(result):
        raise ViewError(f"the timing session of {signoff} failed (exit {status}), see {log}")
    timed = {}
    for line in open(result):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 5:
            raise ViewError(f"{result}: unreadable line '{line.strip()}'")
        port, kind, clock, edge, value = fields[:5]
        timed[(port, kind, clock, edge)] = None if value == "none" else (float(value), fields[5])
    missing = set(arcs) - set(timed)
    missing |= {(port, "clock_to_output_min", clock, edge) for port, kind, clock, edge in arcs
                if kind == "clock_to_output"} - set(timed)
    if missing:
        raise ViewError(f"{result}: {len(missing)} arcs not timed, first {sorted(missing)[0]}")
    return timed


def read_causes(path):
    causes = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            raise ViewError(f"{path}:{number}: expected level, port pattern, kind, corners and cause")
        causes.append(fields)
    return causes


def cause_of(causes, level, port, kind, view):
    for cause_level, pattern, cause_kind, corners, text in causes:
        if cause_level == level and fnmatch.fnmatchcase(port, pattern) and fnmatch.fnmatchcase(kind, cause_kind) \
                and (corners == "*" or view in corners.split(",")):
            return text
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["infl", "infl_lane"])
    parser.add_argument("--views", required=True, help="folder of LEVEL_slow.lib, LEVEL_fast.lib, LEVEL_typ.lib")
    parser.add_argument("--odb", required=True, help="the level's final database")
    parser.add_argument("--extraction", required=True, help="sign-off's --only parasitics folder of that database")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lane-views", help="folder of the lane's views, for the top")
    parser.add_argument("--sdc", help="default: constraints/LEVEL_func.sdc")
    parser.add_argument("--causes", default=os.path.join(ROOT, "scripts", "view_compare_causes.tsv"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    arguments.sdc = arguments.sdc or os.path.join(ROOT, "constraints", f"{arguments.level}_func.sdc")
    arguments.odb = os.path.abspath(arguments.odb)
    if arguments.level == "infl" and not arguments.lane_views:
        parser.error("--lane-views is needed for the top")
    os.makedirs(arguments.out, exist_ok=True)

    try:
        if not os.path.isfile(arguments.odb):
            raise ViewError(f"missing database {arguments.odb}")
        load = sdc_load(arguments.sdc)
        derates = sdc_derates(arguments.sdc)
        causes = read_causes(arguments.causes)
        views = {}
        for corner in CORNERS:
            path = os.path.join(arguments.views, f"{arguments.level}_{corner[0]}.lib")
            if not os.path.isfile(path):
                raise ViewError(f"missing view {path}")
            views[corner[0]], clock_paths = view_arcs(path, load)
            library = parse_liberty(path)[1]
            if not library or library[0] != f"{arguments.level}_{corner[0]}":
                raise ViewError(f"{path} is the library {library[0] if library else '?'}, not {arguments.level}_{corner[0]}")
            print(f"view_compare: {path}: {len(views[corner[0]])} arcs, outputs at {load} pF", flush=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            futures = {corner[0]: pool.submit(signoff_timing, arguments, corner, views[corner[0]], arguments.out)
                       for corner in CORNERS}
            timed = {view: future.result() for view, future in futures.items()}
    except (ViewError, subprocess.TimeoutExpired, OSError) as error:
        print(f"view_compare: FAIL: {error}")
        return 1

    # A view's clock-to-output arc is nominal, and the chip's late and early derates on
    # the block's arcs give the latest and earliest arrival, so compare it so derated.
    report = [f"Views of {arguments.level} against sign-off's timing of the same ports",
              f"views {arguments.views}, database {arguments.odb}, SPEF {arguments.extraction}/parasitics",
              f"clock to output taken from the view times {derates['late']} (latest) and {derates['early']} (earliest)",
              "difference = view - sign-off, in ps; tolerance 20 ps or 2%, whichever is larger", ""]
    unexplained = []
    listed = []
    for corner in CORNERS:
        view = corner[0]
        worst = None
        count = 0
        compared = []
        for arc, value in views[view].items():
            port, kind, clock, edge = arc
            if kind == "clock_to_output":
                compared.append((arc, value * derates["late"]))
                compared.append(((port, "clock_to_output_min", clock, edge), value * derates["early"]))
            else:
                compared.append((arc, value))
        for arc, value in sorted(compared):
            port, kind, clock, edge = arc
            if timed[view][arc] is None:
                listed.append((view, arc, value, None, None, "sign-off times no path"))
                continue
            reference, where = timed[view][arc]
            difference = value - reference
            count += 1
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, arc, value, reference)
            if abs(difference) > max(0.020, 0.02 * abs(reference)):
                listed.append((view, arc, value, reference, where, None))
        difference, arc, value, reference = worst
        report.append(f"{corner[1]}: {count} arcs, worst difference {difference * 1000:+.1f} ps at "
                      f"{arc[0]} {arc[1]} ({arc[3]}), view {value:.4f} ns, sign-off {reference:.4f} ns")
    report += ["", "Arcs outside the tolerance or not timed by sign-off:"]
    for view, arc, value, reference, where, note in listed:
        port, kind, clock, edge = arc
        cause = cause_of(causes, arguments.level, port, kind, view)
        text = f"{view}\t{port}\t{kind}\t{edge}\tview {value:.4f}"
        text += f"\tsign-off {reference:.4f}\t{(value - reference) * 1000:+.1f} ps\t{where}" if reference is not None \
            else f"\t{note}"
        text += f"\tcause: {cause}" if cause else "\tno cause listed"
        report.append(text)
        if not cause:
            unexplained.append(text)
    if not listed:
        report.append("none")
    with open(os.path.join(arguments.out, "report.txt"), "w") as sink:
        sink.write("\n".join(report) + "\n")
    print("\n".join(report[:6 + len(CORNERS)]))
    print(f"view_compare: {len(listed)} arcs listed, {len(unexplained)} without a cause; report in "
          f"{os.path.join(arguments.out, 'report.txt')}")
    if unexplained:
        for text in unexplained[:20]:
            print(f"view_compare: no cause: {text}")
        print("view_compare: FAIL")
        return 1
    print("view_compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
