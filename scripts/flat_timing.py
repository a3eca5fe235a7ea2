#!/usr/bin/env python3
# Flat timing across the lane partitions

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
LANE_RESULTS = ROOT / "build/infl_lane/results/ihp-sg13g2/infl_lane/base"
TOP_RESULTS = ROOT / "build/infl/results/ihp-sg13g2/infl/base"

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SRAMS = ("RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist")
SESSION_LIMIT_S = 3600
CHECKS = {"max": "setup", "min": "hold"}


class Failure(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Time infl flat across its lanes and compare with the lane's abstract views.")
    parser.add_argument("--lane-odb", type=Path, help="lane database (default: the lane's 6_final.odb)")
    parser.add_argument("--top-odb", type=Path, help="top database (default: the top's 6_final.odb)")
    parser.add_argument("--lane-netlist", type=Path, help="lane netlist, with --lane-spef, in place of --lane-odb")
    parser.add_argument("--lane-spef", type=Path)
    parser.add_argument("--top-netlist", type=Path, help="top netlist, with --top-spef, in place of --top-odb")
    parser.add_argument("--top-spef", type=Path)
    parser.add_argument("--clocks", choices=("auto", "propagated", "ideal"), default="auto",
                        help="auto: propagated when both databases hold a built tree")
    parser.add_argument("--lane-views", type=Path, default=ROOT / "build/infl_lane",
                        help="folder of infl_lane_slow.lib and infl_lane_fast.lib")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["slow", "fast"])
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/infl_func.sdc")
    parser.add_argument("--platform", type=Path, default=ROOT / "build/platform/ihp-sg13g2")
    parser.add_argument("--out", type=Path, default=ROOT / "build/flat_timing")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--paths", type=int, default=10, help="worst paths listed for each group")
    arguments = parser.parse_args()
    for level in ("lane", "top"):
        odb = getattr(arguments, f"{level}_odb")
        netlist = getattr(arguments, f"{level}_netlist")
        spef = getattr(arguments, f"{level}_spef")
        if odb and (netlist or spef):
            parser.error(f"give the {level} as a database or as a netlist with SPEF, not both")
        if bool(netlist) != bool(spef):
            parser.error(f"--{level}-netlist and --{level}-spef go together")
        if not odb and not netlist:
            setattr(arguments, f"{level}_odb", (LANE_RESULTS if level == "lane" else TOP_RESULTS) / "6_final.odb")
    if arguments.threads < 1:
        parser.error("--threads must be at least 1")
    return arguments


def need_file(path, what):
    if not path.is_file():
        raise Failure(f"{what} is missing: {path}")
    return path


def need_tool(name):
    found = shutil.which(name)
    if not found:
        raise Failure(f"{name} is not on PATH")
    return found


def run(command, environment, log, what):
    started = time.monotonic()
    with open(log, "w") as sink:
        try:
            result = subprocess.run(command, env={**os.environ, **environment}, stdout=sink,
                                    stderr=subprocess.STDOUT, timeout=SESSION_LIMIT_S, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise Failure(f"{what} ran past {SESSION_LIMIT_S} s (log {log})")
    seconds = time.monotonic() - started
    if result.returncode != 0:
        tail = "\n".join(Path(log).read_text(errors="replace").splitlines()[-5:])
        raise Failure(f"{what} exited with {result.returncode} (log {log}):\n{tail}")
    return Path(log).read_text(errors="replace").splitlines(), seconds


# Netlist and parasitics of each level

def write_level(level, design, odb, arguments, corner_libs):
    need_file(odb, f"{level} database")
    for stale in (arguments.out / f"{level}.v", arguments.out / f"{level}.spef"):
        stale.unlink(missing_ok=True)
    environment = {
        "FLAT_OUT": str(arguments.out),
        "FLAT_LEVEL": level,
        "FLAT_LIBS": " ".join(str(path) for path in corner_libs(level)),
        "FLAT_ODB": str(odb),
        "FLAT_RCX_RULES": str(need_file(arguments.platform / "rcx_patterns.rules", "RCX rules")),
        "FLAT_PLATFORM": str(arguments.platform),
        "DESIGN_NAME": design,
    }
    command = [need_tool("openroad"), "-no_init", "-threads", str(arguments.threads), "-exit",
               str(SCRIPTS / "flat_timing_write.tcl")]
    lines, seconds = run(command, environment, arguments.out / f"write_{level}.log", f"writing the {level}")
    facts = {"seconds": round(seconds, 1), "warnings": []}
    for line in lines:
        match = re.match(r"flat: (\S+) (.*)$", line)
        if match:
            facts.setdefault(match.group(1), []).append(match.group(2))
        elif "[WARNING" in line or line.startswith("Warning"):
            facts["warnings"].append(line.strip())
        elif "[ERROR" in line or line.startswith("Error"):
            raise Failure(f"writing the {level}: {line.strip()}")
    for key in ("design", "clock_tree", "routed", "parasitics", "wrote", "registers_on_one_clock_net"):
        if key not in facts:
            raise Failure(f"writing the {level}: no '{key}' line in {arguments.out}/write_{level}.log")
    if len(facts["wrote"]) != 2:
        raise Failure(f"writing the {level}: the netlist or the SPEF was not written")
    if facts["parasitics"][0] not in ("extracted", "estimated"):
        raise Failure(f"writing the {level}: unknown parasitics '{facts['parasitics'][0]}'")
    return {
        "design": facts["design"][0],
        "routed": facts["routed"][0] == "1",
        "tree": facts["clock_tree"][0] == "built",
        "widest_clock_net": int(facts["registers_on_one_clock_net"][0]),
        "parasitics": facts["parasitics"][0],
        "netlist": arguments.out / f"{level}.v",
        "spef": arguments.out / f"{level}.spef",
        "seconds": facts["seconds"],
        "warnings": facts["warnings"],
        "source": str(odb),
    }


def check_spef(path, design):
    need_file(path, f"SPEF of {design}")
    with open(path, errors="replace") as source:
        for _ in range(20):
            line = source.readline()
            match = re.match(r'\*DESIGN\s+"([^"]*)"', line)
            if match:
                if match.group(1) != design:
                    raise Failure(f"{path} is the SPEF of {match.group(1)}, not of {design}")
                return
    raise Failure(f"{path} has no *DESIGN line in its header")


def check_netlist(path, design):
    need_file(path, f"netlist of {design}")
    text = path.read_text(errors="replace")
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if design not in modules:
        raise Failure(f"{path} holds no module {design} (found: {' '.join(modules) or 'none'})")
    return text


# Find the lane's ports that an assign joins to a net of another name, such as the
# end of a scan chain, because the timer names that net after the register.
def port_aliases(text):
    ports = set()
    for _, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+?)\s*;", text, re.M):
        if width:
            high, low = sorted(int(bit) for bit in re.findall(r"\d+", width))[::-1]
            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            ports.add(name)
    aliases = {}
    token = r"(\\\S+|[\w\[\]]+)"
    for left, right in re.findall(rf"^\s*assign\s+{token}\s*=\s*{token}\s*;", text, re.M):
        left, right = left.lstrip("\\"), right.lstrip("\\")
        if left in ports and right not in ports:
            aliases.setdefault(right, []).append(left)
        elif right in ports and left not in ports:
            aliases.setdefault(left, []).append(right)
    return ports, aliases


# One timing session

# OpenSTA gives warning 1010 for every search that meets the clk and reg_clk crossings,
# once clocks are propagated. The SDC bounds those paths by set_max_delay, so the
# warning is counted and shown, not failed. Any other warning fails.
LINE_PATTERNS = (
    ("fact", re.compile(r"flat: (\S+) ?(.*)$")),
    ("period", re.compile(r"Warning 1010: No common period was found between clocks (\S+) and (\S+)\.$")),
    ("worst", re.compile(r"worst slack (max|min) (\S+)$")),
    ("tns", re.compile(r"tns (max|min) (\S+)$")),
    ("path", re.compile(r"path\tworst\t(max|min)\t([^\t]+)\t(\S+)\t(\S+)\t(\S+)\t([^\t]+)\t([^\t]+)$")),
    ("port", re.compile(r"port\t(\S+)\t(input|output)\t([^\t]+)\t(max|min)\t([^\t]+)\t(\S+)\t(\S+)\t(\S+)\t([^\t]+)\t([^\t]+)$")),
)


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{what}: '{text}' is no number")
    if math.isnan(value):
        raise Failure(f"{what}: not a number")
    return value


def parse_annotation(path):
    need_file(path, "parasitic annotation report")
    counts = {}
    names = []
    for line in path.read_text(errors="replace").splitlines():
        match = re.match(r"Found (\d+) (unannotated|partially unannotated) drivers\.$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
        elif re.match(r" \S", line):
            names.append(line.strip())
        elif re.match(r"  \S", line) and counts.get("partially unannotated"):
            continue
        elif line.strip():
            raise Failure(f"{path}: unparsed line '{line}'")
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise Failure(f"{path}: the annotation counts are missing")
    return counts, names


def time_corner(run_name, corner, lanes, netlists, top_spef, lane_spef, libs, clocks, arguments):
    folder = arguments.out / corner / run_name
    folder.mkdir(parents=True, exist_ok=True)
    for report in folder.glob("*.rpt"):
        report.unlink()
    environment = {
        "FLAT_REPORTS": str(folder),
        "FLAT_LANES": " ".join(lanes),
        "FLAT_PATHS": str(arguments.paths),
        "FLAT_LIBS": " ".join(str(path) for path in libs),
        "FLAT_NETLISTS": " ".join(str(path) for path in netlists),
        "FLAT_TOP_SPEF": str(top_spef),
        "FLAT_LANE_SPEF": str(lane_spef) if lane_spef else "",
        "FLAT_SDC": str(arguments.sdc),
        "FLAT_CLOCKS": clocks,
        "FLAT_LANE_ALIASES": str(arguments.aliases),
    }
    command = [need_tool("sta"), "-no_splash", "-threads", str(arguments.threads), "-exit",
               str(SCRIPTS / "flat_timing.tcl")]
    log = arguments.out / corner / f"{run_name}.log"
    lines, seconds = run(command, environment, log, f"{run_name} timing at the {corner} corner")

    result = {"seconds": round(seconds, 1), "worst": {}, "tns": {}, "paths": [], "ports": {},
              "references": [], "crossings": [], "periods": {}, "unloaded": set()}
    facts = set()
    unparsed = []
    for line in lines:
        for kind, pattern in LINE_PATTERNS:
            match = pattern.match(line)
            if match:
                break
        else:
            unparsed.append(line)
            continue
        if kind == "fact":
            name, rest = match.groups()
            facts.add(name)
            if name == "reference":
                result["references"].append(rest)
            elif name == "crossing":
                result["crossings"].append(rest.split())
            elif name == "unloaded":
                result["unloaded"].add(rest)
        elif kind == "period":
            pair = " and ".join(match.groups())
            result["periods"][pair] = result["periods"].get(pair, 0) + 1
        elif kind == "worst":
            result["worst"][match.group(1)] = number(match.group(2), f"{log} worst slack")
        elif kind == "tns":
            result["tns"][match.group(1)] = number(match.group(2), f"{log} tns")
        elif kind == "path":
            side, role, slack, start_side, end_side, start, end = match.groups()
            result["paths"].append({"check": CHECKS[side], "role": role, "slack": number(slack, f"{log} path"),
                                    "from": start_side, "to": end_side, "start": start, "end": end})
        elif kind == "port":
            lane, direction, port, side, role, slack, start_side, end_side, start, end = match.groups()
            key = (lane, direction, port, CHECKS[side])
            entry = {"role": role, "slack": number(slack, f"{log} port"), "from": start_side,
                     "to": end_side, "start": start, "end": end}
            if key not in result["ports"] or entry["slack"] < result["ports"][key]["slack"]:
                result["ports"][key] = entry

    if unparsed:
        shown = "\n  ".join(unparsed[:3])
        raise Failure(f"{log}: {len(unparsed)} unparsed lines, first:\n  {shown}")
    for name in ("linked", "clocks", "done"):
        if name not in facts:
            raise Failure(f"{log}: the session did not report '{name}'")
    for side in ("max", "min"):
        if side not in result["worst"] or side not in result["tns"]:
            raise Failure(f"{log}: the {side} slack or its total is missing")
        if math.isinf(result["worst"][side]):
            raise Failure(f"{log}: no constrained {side} path")
    expected = {(lane, direction, check) for lane in lanes for direction in ("input", "output")
                for check in ("max", "min")}
    seen = {(fields[0], fields[1], fields[2]) for fields in result["crossings"]}
    if seen != expected:
        raise Failure(f"{log}: crossing reports missing for {sorted(expected - seen)}")
    for report in ("setup.rpt", "hold.rpt", "crossing_max.rpt", "crossing_min.rpt"):
        need_file(folder / report, f"{run_name} report")
    counts, names = parse_annotation(folder / "annotation.rpt")
    result["unannotated"] = [name for name in names if name not in result["unloaded"]]
    if len(names) != counts["unannotated"] + counts["partially unannotated"]:
        raise Failure(f"{folder}/annotation.rpt lists {len(names)} drivers for counts {counts}")
    result["annotation"] = {"unloaded": len(names) - len(result["unannotated"]),
                            "missing": len(result["unannotated"])}
    return result


# Comparison and report

def summarize_crossings(flat, abstract, lanes, check):
    rows = []
    for lane in lanes:
        for direction in ("input", "output"):
            values = []
            for result in (flat, abstract):
                slacks = [entry["slack"] for (l, d, _, c), entry in result["ports"].items()
                          if l == lane and d == direction and c == check]
                values.append(min(slacks) if slacks else None)
            rows.append((lane, direction, *values))
    return rows


def port_differences(flat, abstract, check, count):
    shared = [key for key in flat["ports"] if key[3] == check and key in abstract["ports"]]
    differences = sorted(shared, key=lambda key: -abs(flat["ports"][key]["slack"] - abstract["ports"][key]["slack"]))
    only_flat = sorted(key for key in flat["ports"] if key[3] == check and key not in abstract["ports"])
    only_abstract = sorted(key for key in abstract["ports"] if key[3] == check and key not in flat["ports"])
    return differences[:count], len(shared), only_flat, only_abstract


def kind_slack(result, kind, check):
    slacks = []
    for key, entry in result["ports"].items():
        sides = ["top" if side == "top" else "lane" for side in (entry["from"], entry["to"])]
        if key[3] == check and " to ".join(sides) == kind:
            slacks.append(entry["slack"])
    return min(slacks) if slacks else None


def slack_text(value):
    return "-" if value is None else f"{value + 0.0:.3f}"


def write_report(arguments, levels, clocks, estimate, lanes, results, views, failures):
    lines = ["Flat timing of infl", ""]
    for level, facts in levels.items():
        tree = {True: "built", False: "not built", None: "not known"}[facts["tree"]]
        lines.append(f"{level}: {facts['source']}, parasitics {facts['parasitics']}, clock tree {tree}")
        lines += [f"  {warning}" for warning in facts["warnings"]]
    lines.append(f"clocks: {clocks}; lanes: {' '.join(lanes)}")
    lines.append("RC: the flow's extraction rules, one set for both corners")
    for corner, path in views.items():
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))
        lines.append(f"lane view at {corner}: {path} ({stamp})")
    if estimate:
        lines += ["", f"ESTIMATE: {estimate}"]

    for corner, runs in results.items():
        flat, abstract = runs["flat"], runs["abstract"]
        lines += ["", f"== {corner} corner", "",
                  f"{'':24}{'flat':>14}{'abstract':>14}",
                  f"{'setup worst slack (ns)':24}{flat['worst']['max']:14.3f}{abstract['worst']['max']:14.3f}",
                  f"{'setup total (ns)':24}{flat['tns']['max']:14.3f}{abstract['tns']['max']:14.3f}",
                  f"{'hold worst slack (ns)':24}{flat['worst']['min']:14.3f}{abstract['worst']['min']:14.3f}",
                  f"{'hold total (ns)':24}{flat['tns']['min']:14.3f}{abstract['tns']['min']:14.3f}",
                  f"{'unannotated drivers':24}{flat['annotation']['missing']:14d}{abstract['annotation']['missing']:14d}",
                  f"{'  and loading nothing':24}{flat['annotation']['unloaded']:14d}{abstract['annotation']['unloaded']:14d}",
                  f"{'session (s)':24}{flat['seconds']:14.1f}{abstract['seconds']:14.1f}"]
        for run_name, result in runs.items():
            for pair, count in result["periods"].items():
                lines.append(f"{run_name}: OpenSTA found no common period for {pair} ({count} warnings)")
        for reference in flat["references"]:
            lines.append(f"flat port reference: {reference}")
        for reference in abstract["references"]:
            lines.append(f"abstract port reference: {reference}")

        for check, role in (("setup", "max"), ("hold", "min")):
            lines += ["", f"Worst {check} paths, flat", ""]
            for path in [p for p in flat["paths"] if p["check"] == check][:arguments.paths]:
                lines.append(f"  {path['slack']:8.3f}  {path['role']:<10} {path['start']} -> {path['end']}")

            lines += ["", f"Worst {check} slack of paths across each lane's edge (ns)", "",
                      f"  {'lane':10}{'ports':8}{'flat':>10}{'abstract':>10}{'change':>10}"]
            for lane, direction, flat_value, abstract_value in summarize_crossings(flat, abstract, lanes, check):
                change = "-" if None in (flat_value, abstract_value) else f"{flat_value - abstract_value:.3f}"
                lines.append(f"  {lane:10}{direction:8}{slack_text(flat_value):>10}"
                             f"{slack_text(abstract_value):>10}{change:>10}")

            lines += ["", f"Worst {check} slack of crossing paths by kind (ns)", "",
                      f"  {'kind':16}{'flat':>10}{'abstract':>10}"]
            for kind in ("top to lane", "lane to top", "lane to lane"):
                values = [kind_slack(result, kind, check) for result in (flat, abstract)]
                lines.append(f"  {kind:16}{slack_text(values[0]):>10}{slack_text(values[1]):>10}")

            worst_ports = sorted((key for key in flat["ports"] if key[3] == check),
                                 key=lambda key: flat["ports"][key]["slack"])[:arguments.paths]
            lines += ["", f"Worst {check} crossing ports, flat", ""]
            for key in worst_ports:
                entry = flat["ports"][key]
                lines.append(f"  {entry['slack']:8.3f}  {key[0]}/{key[2]} ({key[1]}, {entry['from']} to "
                             f"{entry['to']}) {entry['start']} -> {entry['end']}")

            differences, shared, only_flat, only_abstract = port_differences(flat, abstract, check, arguments.paths)
            lines += ["", f"Largest {check} differences at one port, flat less abstract ({shared} ports in both)", ""]
            for key in differences:
                flat_value = flat["ports"][key]["slack"]
                abstract_value = abstract["ports"][key]["slack"]
                lines.append(f"  {flat_value - abstract_value:8.3f}  {key[0]}/{key[2]} flat {flat_value:.3f} "
                             f"abstract {abstract_value:.3f}")
            if only_flat:
                lines.append(f"  {len(only_flat)} ports have a {check} path only in the flat run, "
                             f"for example {only_flat[0][0]}/{only_flat[0][2]}")
            if only_abstract:
                lines.append(f"  {len(only_abstract)} ports have a {check} path only in the abstract run, "
                             f"for example {only_abstract[0][0]}/{only_abstract[0][2]}")

    lines += ["", "Result", ""]
    lines += [f"  FAIL {failure}" for failure in failures] or ["  PASS"]
    text = "\n".join(lines) + "\n"
    (arguments.out / "report.txt").write_text(text)
    return text




def main():
    arguments = parse_arguments()
    arguments.out = arguments.out.resolve()
    arguments.out.mkdir(parents=True, exist_ok=True)
    for stale in ("report.txt", "summary.json"):
        (arguments.out / stale).unlink(missing_ok=True)
    started = time.monotonic()

    platform_libs = arguments.platform / "lib"

    def corner_libs(level, corner="slow"):
        cells, macros = CORNERS[corner]
        libs = [need_file(platform_libs / f"sg13g2_stdcell_{cells}.lib", "standard-cell Liberty")]
        if level != "top":
            libs += [need_file(platform_libs / f"{name}_{macros}.lib", "SRAM Liberty") for name in SRAMS]
        return libs

    # Write or take each level's netlist and parasitics
    levels = {}
    for level, design in (("lane", "infl_lane"), ("top", "infl")):
        odb = getattr(arguments, f"{level}_odb")
        if odb:
            print(f"flat_timing: writing the {level} netlist and parasitics from {odb}", flush=True)
            facts = write_level(level, design, odb.resolve(), arguments, corner_libs)
            if facts["design"] != design:
                raise Failure(f"{odb} holds {facts['design']}, not {design}")
            print(f"flat_timing: {level} {'routed' if facts['routed'] else 'placed'}, parasitics "
                  f"{facts['parasitics']}, clock tree {'built' if facts['tree'] else 'not built'} "
                  f"({facts['seconds']} s)", flush=True)
        else:
            facts = {"design": design, "routed": None, "tree": None, "parasitics": "given",
                     "netlist": getattr(arguments, f"{level}_netlist").resolve(),
                     "spef": getattr(arguments, f"{level}_spef").resolve(), "warnings": [],
                     "source": str(getattr(arguments, f"{level}_netlist"))}
        levels[level] = facts

    lane_text = check_netlist(levels["lane"]["netlist"], "infl_lane")
    ports, aliases = port_aliases(lane_text)
    if not ports:
        raise Failure(f"{levels['lane']['netlist']} declares no ports")
    alias_file = arguments.out / "lane_aliases.txt"
    alias_file.write_text("".join(f"{net} {'|'.join(names)}\n" for net, names in sorted(aliases.items())))
    arguments.aliases = alias_file
    top_text = check_netlist(levels["top"]["netlist"], "infl")
    check_spef(levels["lane"]["spef"], "infl_lane")
    check_spef(levels["top"]["spef"], "infl")
    lanes = sorted(set(re.findall(r"^\s*infl_lane\s+(\S+)\s*\(", top_text, re.M)))
    if not lanes:
        raise Failure(f"{levels['top']['netlist']} places no infl_lane")
    for lane in lanes:
        if not re.fullmatch(r"u_lane\d+", lane):
            raise Failure(f"lane instance {lane} does not follow the u_laneK names")

    # Choose ideal or propagated clocks
    clocks = arguments.clocks
    if clocks == "auto":
        trees = [facts["tree"] for facts in levels.values()]
        if None in trees:
            raise Failure("--clocks auto needs both databases: say propagated or ideal for a netlist")
        clocks = "propagated" if all(trees) else "ideal"
    notes = []
    if any(facts["parasitics"] == "estimated" for facts in levels.values()):
        notes.append("parasitics estimated from placement")
    if any(facts["parasitics"] == "given" for facts in levels.values()):
        notes.append("parasitics from given SPEF files")
    if clocks == "ideal":
        notes.append("clocks ideal, because a clock tree is not built on every level")
    estimate = "; ".join(notes)
    print(f"flat_timing: lanes {' '.join(lanes)}, clocks {clocks}", flush=True)

    # Time each corner flat and against the lane's views
    results = {}
    views = {}
    failures = []
    for corner in arguments.corners:
        libs = corner_libs("lane", corner)
        view = need_file(arguments.lane_views / f"infl_lane_{corner}.lib", "lane timing view")
        views[corner] = view
        print(f"flat_timing: {corner} corner, flat", flush=True)
        flat = time_corner("flat", corner, lanes, [levels["lane"]["netlist"], levels["top"]["netlist"]],
                           levels["top"]["spef"], levels["lane"]["spef"], libs, clocks, arguments)
        print(f"flat_timing: {corner} flat setup {flat['worst']['max']:.3f} ns (total {flat['tns']['max']:.3f}), "
              f"hold {flat['worst']['min']:.3f} ns (total {flat['tns']['min']:.3f}), {flat['seconds']} s", flush=True)
        print(f"flat_timing: {corner} corner, top with the lane's abstract view", flush=True)
        top_libs = [libs[0], view]
        abstract = time_corner("abstract", corner, lanes, [levels["top"]["netlist"]], levels["top"]["spef"], None,
                               top_libs, "propagated" if clocks == "propagated" else "ideal", arguments)
        print(f"flat_timing: {corner} abstract setup {abstract['worst']['max']:.3f} ns, "
              f"hold {abstract['worst']['min']:.3f} ns, {abstract['seconds']} s", flush=True)
        results[corner] = {"flat": flat, "abstract": abstract}

        for run_name, result in (("flat", flat), ("abstract", abstract)):
            missing = result["annotation"]["missing"]
            if missing:
                failures.append(f"{corner} {run_name}: {missing} drivers without parasitics, "
                                f"first {' '.join(result['unannotated'][:3])}")
        if flat["worst"]["max"] < 0:
            failures.append(f"{corner}: setup slack {flat['worst']['max']:.3f} ns")
        if flat["worst"]["min"] < 0:
            failures.append(f"{corner}: hold slack {flat['worst']['min']:.3f} ns")

    text = write_report(arguments, levels, clocks, estimate, lanes, results, views, failures)
    summary = {
        "clocks": clocks, "estimate": estimate, "lanes": lanes, "failures": failures,
        "levels": {level: {key: str(value) if isinstance(value, Path) else value for key, value in facts.items()}
                   for level, facts in levels.items()},
        "corners": {corner: {run_name: {key: result[key] for key in ("worst", "tns", "annotation", "seconds",
                                                                     "references")}
                             for run_name, result in runs.items()} for corner, runs in results.items()},
        "seconds": round(time.monotonic() - started, 1),
    }
    (arguments.out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(text, end="")
    print(f"flat_timing: {'FAIL' if failures else 'PASS'} in {summary['seconds']} s, report {arguments.out}/report.txt")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"flat_timing: FAIL {failure}", file=sys.stderr)
        sys.exit(1)
