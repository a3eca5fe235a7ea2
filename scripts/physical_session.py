# OpenROAD sessions for the physical checks
#
# A session writes tab-separated records that end with a line 'end'. A missing
# file, a Tcl error, a crash, a time-out or a record that can't be read raises
# CheckError, which each check reports as a failure.

import os
import re
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
PLATFORM = BUILD / "platform" / "ihp-sg13g2"

# Liberty of each corner: standard cells, the SRAMs' own tag, the lane view's tag
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C", "slow"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C", "fast"),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C.lib", "typ_1p20V_25C", "typical"),
}

# Levels that the layer RC table has a branch for, chosen by DESIGN_NAME
LEVELS = ("infl_lane", "infl")

STAGES = {
    "place": "3_place.odb",
    "cts": "4_1_cts.odb",
    "grt": "5_1_grt.odb",
    "final": "6_final.odb",
}


class CheckError(Exception):
    pass


def results_dir(level):
    return BUILD / level / "results" / "ihp-sg13g2" / level / "base"


def default_sdc(level):
    return ROOT / "constraints" / f"{level}_func.sdc"


def require(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing {what}: {path}")
    return path


def level_of(odb):
    """Level of a database in the flow's results (build/LEVEL/results/ihp-sg13g2/LEVEL/VARIANT/NAME.odb)."""
    parts = Path(odb).resolve().parts
    if len(parts) >= 4 and parts[-4] == "ihp-sg13g2" and parts[-3] in LEVELS:
        return parts[-3]
    raise CheckError(f"can't tell the level of {odb} from its folder: give the level")


def parasitics_for(odb):
    """Parasitics that the flow itself uses on this stage's database."""
    name = Path(odb).name
    if name.startswith(("3_", "4_")):
        return "placement"
    if name.startswith("5_1"):
        return "global_route"
    if name.startswith(("5_", "6_")):
        return "rcx"
    raise CheckError(f"can't tell the stage of {name}: give --parasitics")


def corner_libraries(corner, platform=PLATFORM):
    """The standard-cell Liberty and the candidate macro views of one corner."""
    if corner not in CORNERS:
        raise CheckError(f"unknown corner {corner}")
    cells, macro_tag, lane_tag = CORNERS[corner]
    cell_lib = require(Path(platform) / "lib" / cells, f"{corner} cell Liberty")
    macros = sorted((Path(platform) / "lib").glob(f"RM_IHPSG13_*_{macro_tag}.lib"))
    lane_view = BUILD / "infl_lane" / f"infl_lane_{lane_tag}.lib"
    if lane_view.exists():
        macros.append(lane_view.resolve())
    return cell_lib, macros


def session_environment(odb, sdc, corner, parasitics, records, platform=PLATFORM,
                        tree=True, spef=None, fresh=True, level=None):
    """Environment of one stage session (read by physical_load.tcl); fresh=False reuses spef.

    DESIGN_NAME chooses the level's branch of the layer RC table. Without a level it
    is taken from the database's folder in the flow's results."""
    level = level or level_of(odb)
    if level not in LEVELS:
        raise CheckError(f"no layer RC table for level {level}")
    cell_lib, macros = corner_libraries(corner, platform)
    env = {
        "INFL_ROOT": str(ROOT),
        "DESIGN_NAME": level,
        "PHYSICAL_ODB": str(require(odb, "database")),
        "PHYSICAL_SDC": str(require(sdc, "constraints")),
        "PHYSICAL_CELL_LIB": str(cell_lib),
        "PHYSICAL_MACRO_LIBS": " ".join(str(m) for m in macros),
        "PHYSICAL_SET_RC": str(require(Path(platform) / "setRC.tcl", "layer RC table")),
        "PHYSICAL_RCX_RULES": str(require(Path(platform) / "rcx_patterns.rules", "OpenRCX rules")),
        "PHYSICAL_PARASITICS": parasitics,
        "PHYSICAL_TREE": "1" if tree else "0",
        "PHYSICAL_RECORDS": str(records),
        "PHYSICAL_SPEF": str(spef or Path(records).with_suffix(".spef")),
        "PHYSICAL_FRESH_SPEF": "1" if fresh else "0",
    }
    return env


def pinned_cpus(threads):
    """The first CPUs of this process's own affinity, so that a caller's pinning holds."""
    cpus = sorted(os.sched_getaffinity(0))
    return cpus[:threads]


def run_session(tcl, env, log, threads=2, timeout=3600):
    """Run one OpenROAD session on a Tcl script; returns its log text."""
    tcl = require(tcl, "session script")
    cpus = pinned_cpus(threads)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(len(cpus)), "-exit", str(tcl)]
    full_env = dict(os.environ)
    full_env.update(env)
    Path(log).parent.mkdir(parents=True, exist_ok=True)
    records = Path(env["PHYSICAL_RECORDS"])
    if records.exists():
        records.unlink()
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT,
                                       env=full_env, cwd=ROOT, preexec_fn=lambda: os.sched_setaffinity(0, cpus))
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            raise CheckError(f"{tcl.name} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            raise CheckError("openroad is not on the PATH")
    text = Path(log).read_text(errors="replace")
    if code != 0:
        tail = "\n".join(text.splitlines()[-8:])
        raise CheckError(f"{tcl.name} exited with {code} (log {log}):\n{tail}")
    errors = [line for line in text.splitlines() if line.startswith("[ERROR")]
    if errors:
        raise CheckError(f"{tcl.name} reported {len(errors)} errors, first: {errors[0]}")
    return text, time.monotonic() - start


def read_records(path, kinds):
    """Records of a session, each a list of fields, grouped by kind; the file must end with 'end'."""
    path = require(path, "session records")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise CheckError(f"{path} is truncated (no closing 'end')")
    found = {kind: [] for kind in kinds}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        kind, width = fields[0], kinds.get(fields[0])
        if width is None or len(fields) - 1 != width:
            raise CheckError(f"{path}:{number}: can't parse '{line[:120]}'")
        found[kind].append(fields[1:])
    return found


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number")
    if value != value:
        raise CheckError(f"{where}: not a number")
    return value


def percentile(values, fraction):
    """Nearest-rank percentile of a non-empty list."""
    ordered = sorted(values)
    rank = max(1, -(-len(ordered) * fraction // 1))
    return ordered[int(rank) - 1]


def platform_setting(name, platform=PLATFORM, level=None):
    """A plain 'export NAME = VALUE' of the derived platform's config.mk.

    With a level, a setting inside that level's 'ifeq ($(DESIGN_NAME),LEVEL)' branch
    wins over one outside every branch."""
    text = require(Path(platform) / "config.mk", "platform config").read_text()
    pattern = rf"^export {name}\s*=\s*(\S+)\s*$"
    outside, branches, current = [], {}, None
    for line in text.splitlines():
        branch = re.match(r"^(?:else )?ifeq \(\$\(DESIGN_NAME\),(\S+)\)$", line)
        if branch:
            current = branch.group(1)
            continue
        if line.strip() in ("else", "endif"):
            current = None if line.strip() == "endif" else "else"
            continue
        match = re.match(pattern, line)
        if match:
            if current is None:
                outside.append(match.group(1))
            else:
                branches.setdefault(current, []).append(match.group(1))
    if level is not None and level in branches:
        return branches[level][0]
    if any(key != level for key in branches):
        if level is None:
            raise CheckError(f"{name} is set by level in {platform}/config.mk: give the level")
        raise CheckError(f"{name} has no branch for {level} in {platform}/config.mk")
    if not outside:
        raise CheckError(f"{name} is not set in {platform}/config.mk")
    return outside[0]


def write_csv(path, header, rows):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as stream:
        stream.write(",".join(header) + "\n")
        for row in rows:
            stream.write(",".join(str(field) for field in row) + "\n")
