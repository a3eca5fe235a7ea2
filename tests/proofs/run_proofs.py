#!/usr/bin/env python3
# Mutant equivalence and register port proofs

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
YOSYS_LIMIT = 1800
INDUCTION_LIMIT = 1800

TABLE_BUILD = "rtl/lane/infl_table_build.sv"
TABLE_LINE = "distance_read = distance_limit_q[l];"
INPUT_READER = "rtl/lane/infl_lane_input_reader.sv"
LANE = "rtl/lane/infl_lane.sv"
ACTIVITY_LINE = ("assign decoder_activity = decoder_busy || decoder_table_busy || cmd_valid || start_valid || abort || "
                 "flush || word_valid || input_busy;")
INPUT_LINE = "assign req_ready = !queue_full && !clear;"
RESTART_LINE = "skip_to_block_q <= start_kind == START_BLOCK;"
DISPATCHER = "rtl/top/infl_dispatcher.sv"
KILL_LINE = "assign kill_here = kill_pending && (kill_chunk == chunk);"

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
DISPATCHER_PAIR_EDIT = {
    "source": "tests/proofs/infl_dispatcher_pair.sv",
    "module": "infl_dispatcher_pair",
    "old": "infl_dispatcher u_dispatcher (",
    "new": "infl_dispatcher_mutant u_dispatcher (",
}


# a dispatcher mutant against the original, both fed by the resolver's resynchronization
def dispatcher(name, expect, mutant, old, new):
    return {
        "name": name,
        "mutant": mutant,
        "expect": expect,
        "script": "dispatcher.sby",
        "extra": ["infl_dispatcher_pair.sv"],
        "edits": [{"source": DISPATCHER, "module": "infl_dispatcher", "old": old, "new": new}, DISPATCHER_PAIR_EDIT],
    }


# A decoder clock gate held open by its enable is compared with one held open by its test pin, which
# survivor 14 proves equal to the original lane.
def gate_open(name, expect, mutant, activity):
    return {
        "name": name,
        "mutant": mutant,
        "expect": expect,
        "script": "gate_open.ys",
        "extra": ["gate_open.black", "clock_gate_cell.sv", "table_store_box.sv", "store_bank_box.sv"],
        "edits": [{
            "source": LANE,
            "module": "infl_lane",
            "old": ACTIVITY_LINE,
            "new": f"assign decoder_activity = {activity};",
        }, {
            "source": LANE,
            "module": "infl_lane",
            "suffix": "_reference",
            "after": "infl_clock_gate u_decoder_gate (",
            "old": ".test_enable(test_mode),",
            "new": ".test_enable(1'b1),",
        }],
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


# The clock gate proof compares every register of both lanes and proves that by induction over the
# bounded search. Its control compares only what leaves the lane, so its trace is one that a test could see.
# The proofs start in the order below, which is longest first as timed in make test, so that the last ones
# to start are short.
PROOFS = [
    {
        "name": "survivor 14",
        "mutant": "decoder clock gate held open by its test pin",
        "expect": "equivalent",
        "script": "decoder_gate.sby",
        "task": "registers",
        "induction": 2,
        "extra": ["clock_gate_cell.sv", "table_store_watch.sv", "decoder_gate_watch.sv", "store_bank_box.sv"],
        "edits": [{
            "source": LANE,
            "module": "infl_lane",
            "after": "infl_clock_gate u_decoder_gate (",
            "old": ".test_enable(test_mode),",
            "new": ".test_enable(1'b1),",
        }],
    },
    gate_open("top control 93", "different", "decoder_activity stuck at 0", "1'b0"),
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
    dispatcher("top 92", "equivalent", "dispatcher kill_here without 'kill_chunk == chunk'", KILL_LINE,
               "assign kill_here = kill_pending;"),
    dispatcher("top 102", "equivalent", "dispatcher bc never reset", "bc <= '0;", "// bc keeps its value"),
    gate_open("top 93", "equivalent", "decoder_activity stuck at 1", "1'b1"),
    decoder_restart("survivor 20", "equivalent", "fixed_q <= 1'b0;"),
    # The top's survivor 105 is lane 0's fixed_q stuck at 1 in the same branch, so control 20 serves it too.
    decoder_restart("top 105", "equivalent", "fixed_q <= 1'b1;"),
    decoder_restart("control 20", "different", "fixed_loaded_q <= 1'b1;"),
    {
        "name": "control 14",
        "mutant": "decoder clock gate open without decoder_busy",
        "expect": "different",
        "script": "decoder_gate.sby",
        "task": "outputs",
        "extra": ["clock_gate_cell.sv", "table_store_watch.sv", "decoder_gate_watch.sv", "store_bank_box.sv"],
        "edits": [{
            "source": LANE,
            "module": "infl_lane",
            "old": ACTIVITY_LINE,
            "new": ACTIVITY_LINE.replace("decoder_busy || ", ""),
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
    dispatcher("top control 92", "different", "dispatcher kill_here without 'kill_pending'", KILL_LINE,
               "assign kill_here = (kill_chunk == chunk);"),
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
    dispatcher("top control 102", "different", "dispatcher bc_valid never reset", "bc_valid <= 1'b0;",
               "// bc_valid keeps its value"),
    # A property of the RTL as it stands, with no mutant. Its counterexample shows the held request fields
    # cleared by reg_rst_n while the core still samples them.
    {
        "name": "register hold",
        "property": "held request fields keep their issued values while the core samples them, under any reg_rst_n",
        "expect": "holds",
        "script": "register_hold.sby",
        "extra": ["register_hold_watch.sv"],
        "edits": [],
    },
]


class ProofError(Exception):
    pass


def replace_line(lines, old, new, where, after=None):
    start = 0
    if after is not None:
        anchors = [i for i, line in enumerate(lines) if line.strip() == after]
        if len(anchors) != 1:
            raise ProofError(f"{where}: '{after}' matches {len(anchors)} lines, not exactly one")
        start = anchors[0] + 1
    hits = [i for i, line in enumerate(lines) if line.strip() == old and i >= start]
    if after is not None:
        hits = hits[:1]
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
    variant = module + edit.get("suffix", "_mutant")
    header = [line.strip() for line in lines if re.match(rf"module\s+{module}\b", line.strip())]
    if len(header) != 1:
        raise ProofError(f"{edit['source']}: module {module} is declared {len(header)} times")
    replace_line(lines, header[0], header[0].replace(module, variant, 1), edit["source"])
    number = replace_line(lines, edit["old"], edit["new"], edit["source"], edit.get("after"))
    (work / f"{variant}.sv").write_text("".join(lines))
    return f"{edit['source']}:{number}"


def run_tool(command, work, limit, name="tool.log"):
    with open(work / name, "w") as log:
        process = subprocess.Popen(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ProofError(f"{command[0]} stopped after the {limit} s time-out")
    return code, (work / name).read_text(errors="replace")


def sby_depth(script, task):
    prefix = rf"(?:{task}:\s*)?" if task else ""
    match = re.search(rf"^{prefix}depth\s+(\d+)\s*$", script.read_text(), re.MULTILINE)
    if not match:
        raise ProofError(f"{script.name} sets no depth")
    return int(match.group(1))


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


def judge_sby(code, text, bounded):
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if len(done) != 1:
        raise ProofError(f"sby exited with {code} without a result")
    status = done[0][0]
    if status == "PASS" and code == 0 and bounded:
        depth = re.search(r"No output asserted in (\d+) frames", text)
        return "equivalent", f"no trace in {depth.group(1) if depth else 'the bounded'} frames"
    if status == "PASS" and code == 0:
        return "equivalent", "miter proven by abc pdr"
    if status == "FAIL" and code == 2 and "counterexample trace" in text:
        step = re.search(r"failed assertion .* at\s+step (\d+)", text)
        where = f" at step {step.group(1)}" if step else ""
        return "different", f"counterexample{where}"
    raise ProofError(f"sby result {status}, exit {code}")


# k-induction step on the model that sby wrote for its bounded search
def induction_step(work, frames):
    command = ["yosys-abc", "-c",
               f"read_aiger run/model/design_aiger.aig; fold; orpos; strash; dc2; ind -F {frames}"]
    code, text = run_tool(command, work, INDUCTION_LIMIT, "induction.log")
    if code != 0:
        raise ProofError(f"yosys-abc exited with {code}")
    if re.search(r"^Networks are equivalent", text, re.MULTILINE):
        return f"{frames}-step induction holds"
    if "UNDECIDED" in text:
        raise ProofError(f"{frames}-step induction fails, undecided")
    raise ProofError("yosys-abc log lacks the induction result")


def run_proof(root, build, proof):
    work = build / proof["name"].replace(" ", "_")
    started = time.monotonic()
    try:
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        (work / "rtl").symlink_to(root / "rtl")
        places = [make_mutant(root, edit, work) for edit in proof["edits"]]
        if places:
            sys.stdout.write(f"{proof['name']}: {proof['mutant']}, made at {places[0]}\n")
        else:
            sys.stdout.write(f"{proof['name']}: {proof['property']}, on the RTL as it stands\n")
        sys.stdout.flush()
        for name in [proof["script"]] + proof["extra"]:
            shutil.copy(PROOF_DIR / name, work / name)
        script = work / proof["script"]
        if script.suffix == ".ys":
            code, _ = run_tool(["yosys", "-q", "-l", "yosys.log", script.name], work, YOSYS_LIMIT)
            outcome, detail = judge_yosys(code, (work / "yosys.log").read_text(errors="replace"))
        else:
            # The bounded search is the base case of the induction, so it must reach past its frames.
            task = [proof["task"]] if "task" in proof else []
            if "induction" in proof and sby_depth(script, proof.get("task")) <= proof["induction"]:
                raise ProofError(f"{script.name} searches too few frames for the induction")

            # sby stops the engine at its own limit, and gets one more minute to report that.
            code, text = run_tool(["sby", "-f", "-d", "run", script.name] + task, work, sby_limit(script) + 60)
            outcome, detail = judge_sby(code, text, "induction" in proof)
            if "property" in proof:
                outcome = {"equivalent": "holds", "different": "fails"}[outcome]
                detail = detail.replace("miter", "property")
            if outcome == "equivalent" and "induction" in proof:
                step = induction_step(work, proof["induction"])
                detail = f"{detail}, {step}"
    except (ProofError, OSError) as error:
        outcome, detail = "error", str(error)
    return proof, outcome, detail, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=PROOF_DIR.parent.parent)
    parser.add_argument("--build", type=Path)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", action="append", help="run only the proof of this name")
    args = parser.parse_args()
    root = args.root.resolve()
    build = (args.build or root / "build" / "mutant_proofs").resolve()

    proofs = [proof for proof in PROOFS if not args.only or proof["name"] in args.only]
    unknown = set(args.only or []) - {proof["name"] for proof in proofs}
    if unknown:
        print(f"mutant-proofs: no proof named {', '.join(sorted(unknown))}")
        return 1

    # check the tools
    missing = [tool for tool in ("yosys", "sby", "yosys-abc") if shutil.which(tool) is None]
    if missing:
        print(f"mutant-proofs: {' and '.join(missing)} not found")
        print(f"mutant-proofs: 0 passed, {len(proofs)} failed")
        return 1

    # run the proofs, longest first
    print(f"mutant-proofs: {len(proofs)} proofs in {build}, {args.jobs} at a time", flush=True)
    passed = 0
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(run_proof, root, build, proof) for proof in proofs]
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
