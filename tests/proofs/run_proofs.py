#!/usr/bin/env python3
# Lane mutant equivalence proofs

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

PROOF_DIR = Path(__file__).resolve().parent
YOSYS_LIMIT = 600

TABLE_BUILD = "rtl/lane/infl_table_build.sv"
TABLE_LINE = "distance_read = distance_limit_q[l];"
INPUT_READER = "rtl/lane/infl_lane_input_reader.sv"
INPUT_LINE = "assign req_ready = !queue_full && !clear;"
RESTART_LINE = "skip_to_block_q <= start_kind == START_BLOCK;"

# Each mutant is the frozen module with its name changed and one line replaced. The reader pair
# gets the same treatment so that the mutant pair instantiates the mutant reader. The sign-off
# command numbers its mutants by draw, which moves when the RTL does, so each proof also names
# its mutant by place and change.
PAIR_EDIT = {
    "source": "tests/proofs/infl_reader_pair.sv",
    "module": "infl_reader_pair",
    "old": "infl_lane_input_reader u_input (",
    "new": "infl_lane_input_reader_mutant u_input (",
}


# a register stuck in the decoder's restart branch
def decoder_restart(name, expect, statement):
    register, value = statement.rstrip(";").split(" <= ")
    return {
        "name": name,
        "mutant": f"decoder {register} stuck at {value[-1]} in the restart branch",
        "expect": expect,
        "script": "decoder.ys",
        "extra": ["decoder.black", "decoder_watch.sv", "table_store_box.sv"],
        "edits": [{
            "source": "rtl/lane/infl_decoder.sv",
            "module": "infl_decoder",
            "old": RESTART_LINE,
            "new": f"{RESTART_LINE} {statement}",
        }],
    }


PROOFS = [
    {
        "name": "survivor 7",
        "mutant": "input reader req_ready with '!clear' stuck at 1",
        "expect": "equivalent",
        "script": "input_reader.sby",
        "extra": ["infl_reader_pair.sv"],
        "edits": [{
            "source": INPUT_READER,
            "module": "infl_lane_input_reader",
            "old": INPUT_LINE,
            "new": "assign req_ready = !queue_full;",
        }, PAIR_EDIT],
    },
    {
        "name": "survivor 0",
        "mutant": "table build distance_read bit 9 inverted for length 2",
        "expect": "equivalent",
        "script": "table_build.ys",
        "extra": ["table_build.black"],
        "edits": [{
            "source": TABLE_BUILD,
            "module": "infl_table_build",
            "old": TABLE_LINE,
            "new": "distance_read = distance_limit_q[l] ^ ((l == 2) ? 16'h0200 : 16'h0000);",
        }],
    },
    {
        "name": "control 0",
        "mutant": "table build distance_read bit 8 inverted for length 2",
        "expect": "different",
        "script": "table_build.ys",
        "extra": ["table_build.black"],
        "edits": [{
            "source": TABLE_BUILD,
            "module": "infl_table_build",
            "old": TABLE_LINE,
            "new": "distance_read = distance_limit_q[l] ^ ((l == 2) ? 16'h0100 : 16'h0000);",
        }],
    },
    {
        "name": "control 7",
        "mutant": "input reader req_ready without '!queue_full'",
        "expect": "different",
        "script": "input_reader.sby",
        "extra": ["infl_reader_pair.sv"],
        "edits": [{
            "source": INPUT_READER,
            "module": "infl_lane_input_reader",
            "old": INPUT_LINE,
            "new": "assign req_ready = !clear;",
        }, PAIR_EDIT],
    },
    decoder_restart("survivor 20", "equivalent", "fixed_q <= 1'b0;"),
    decoder_restart("control 20", "different", "fixed_loaded_q <= 1'b1;"),
]


class ProofError(Exception):
    pass


def replace_line(lines, old, new, where):
    hits = [i for i, line in enumerate(lines) if line.strip() == old]
    if len(hits) != 1:
        raise ProofError(f"{where}: '{old}' matches {len(hits)} lines, not exactly one")
    if new == old:
        raise ProofError(f"{where}: '{old}' is replaced by itself")
    i = hits[0]
    indent = lines[i][:len(lines[i]) - len(lines[i].lstrip())]
    lines[i] = indent + new + "\n"
    return i + 1


def make_mutant(root, edit, work):
    lines = (root / edit["source"]).read_text().splitlines(keepends=True)
    module = edit["module"]
    header = [line.strip() for line in lines if re.match(rf"module\s+{module}\b", line.strip())]
    if len(header) != 1:
        raise ProofError(f"{edit['source']}: module {module} is declared {len(header)} times")
    replace_line(lines, header[0], header[0].replace(module, module + "_mutant", 1), edit["source"])
    number = replace_line(lines, edit["old"], edit["new"], edit["source"])
    (work / f"{module}_mutant.sv").write_text("".join(lines))
    return f"{edit['source']}:{number}"


def run_tool(command, work, limit):
    with open(work / "tool.log", "w") as log:
        process = subprocess.Popen(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ProofError(f"{command[0]} stopped after the {limit} s time-out")
    return code, (work / "tool.log").read_text(errors="replace")


def sby_limit(script):
    match = re.search(r"^timeout\s+(\d+)\s*$", script.read_text(), re.MULTILINE)
    if not match:
        raise ProofError(f"{script.name} sets no timeout")
    return int(match.group(1))


def judge_yosys(code, text):
    if code != 0:
        raise ProofError(f"yosys exited with {code}")
    status = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    trace = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)!", text)
    if len(status) != 1 or len(trace) != 1:
        raise ProofError("yosys log lacks the equivalence status or the trace search")
    proven = int(status[0][0])
    unproven = int(status[0][1])
    found = trace[0].startswith("model")
    if proven + unproven == 0:
        raise ProofError("no signal pairs were matched")
    if unproven == 0 and not found:
        return "equivalent", f"{proven} signal pairs proven"
    if unproven > 0 and found:
        return "different", f"{unproven} of {proven + unproven} signal pairs unproven, trace found"
    if found:
        raise ProofError("all signal pairs proven, yet a trace was found")
    raise ProofError(f"{unproven} signal pairs unproven and no trace within the bound, undecided")


def judge_sby(code, text):
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if len(done) != 1:
        raise ProofError(f"sby exited with {code} without a result")
    status = done[0][0]
    if status == "PASS" and code == 0:
        return "equivalent", "miter proven by abc pdr"
    if status == "FAIL" and code == 2 and "counterexample trace" in text:
        step = re.search(r"failed assertion .* at\s+step (\d+)", text)
        where = f" at step {step.group(1)}" if step else ""
        return "different", f"counterexample{where}"
    raise ProofError(f"sby result {status}, exit {code}")


def run_proof(root, build, proof):
    work = build / proof["name"].replace(" ", "_")
    started = time.monotonic()
    try:
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        (work / "rtl").symlink_to(root / "rtl")
        places = [make_mutant(root, edit, work) for edit in proof["edits"]]
        print(f"{proof['name']}: {proof['mutant']}, made at {places[0]}", flush=True)
        for name in [proof["script"]] + proof["extra"]:
            shutil.copy(PROOF_DIR / name, work / name)
        script = work / proof["script"]
        if script.suffix == ".ys":
            code, _ = run_tool(["yosys", "-q", "-l", "yosys.log", script.name], work, YOSYS_LIMIT)
            outcome, detail = judge_yosys(code, (work / "yosys.log").read_text(errors="replace"))
        else:
            # sby stops the engine at its own limit, and gets one more minute to report that.
            code, text = run_tool(["sby", "-f", "-d", "run", script.name], work, sby_limit(script) + 60)
            outcome, detail = judge_sby(code, text)
    except (ProofError, OSError) as error:
        outcome, detail = "error", str(error)
    return proof, outcome, detail, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=PROOF_DIR.parent.parent)
    parser.add_argument("--build", type=Path)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    root = args.root.resolve()
    build = (args.build or root / "build" / "mutant_proofs").resolve()

    # check the tools
    missing = [tool for tool in ("yosys", "sby") if shutil.which(tool) is None]
    if missing:
        print(f"mutant-proofs: {' and '.join(missing)} not found")
        print(f"mutant-proofs: 0 passed, {len(PROOFS)} failed")
        return 1

    # run the proofs, longest first
    print(f"mutant-proofs: {len(PROOFS)} proofs in {build}, {args.jobs} at a time", flush=True)
    passed = 0
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(run_proof, root, build, proof) for proof in PROOFS]
        for run in concurrent.futures.as_completed(runs):
            proof, outcome, detail, seconds = run.result()
            good = outcome == proof["expect"]
            passed += good
            failed += not good
            verdict = "PASS" if good else "FAIL"
            print(f"{verdict}  {proof['name']:<10}  {outcome:<10}  expected {proof['expect']:<10}  "
                  f"{detail} ({seconds:.0f} s)", flush=True)

    print(f"mutant-proofs: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
