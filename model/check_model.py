#!/usr/bin/env python3
# Onomichi-INFL model check against zlib

import argparse
import os
import sys
import time
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import infl_model as model  # noqa: E402

CASES_DIR = os.path.join(HERE, "..", "tests", "cases")
CASE_ORDER = ["small", "blocks", "errors", "false_candidates", "resolve_short", "stored_long", "large",
              "workload"]


# what each case must show besides the right output
def expect_large(stats):
    return [] if stats["splits_BLOCK"] >= 1 else ["no chunk started at a block candidate"]


def expect_false_candidates(stats):
    problems = []
    if stats["splits_BLOCK"] < 1:
        problems.append("no chunk started at a block candidate")
    if stats["abandoned"] < 2:
        problems.append("fewer than two candidates abandoned")
    return problems


def expect_resolve_short(stats):
    problems = []
    if stats["resolutions_after_full"] < 1:
        problems.append("no lane was resolved after filling its token store")
    if stats["short_copy_after_resume"] < 1:
        problems.append("no short-distance copy right after a resume")
    return problems


def expect_stored_long(stats):
    return [] if stats["words_moved"] > 8192 else ["less than 64 KiB of input moved between lanes"]


EXPECTATIONS = {
    "large": expect_large,
    "false_candidates": expect_false_candidates,
    "resolve_short": expect_resolve_short,
    "stored_long": expect_stored_long,
}


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            key, value = line.split()
            figures[key] = int(value)
    return figures


def partial_inflate(data):
    # bytes zlib returns before it reports the error, fed one byte at a time
    decompressor = zlib.decompressobj(-15)
    out = bytearray()
    for i in range(len(data)):
        try:
            out += decompressor.decompress(data[i:i + 1])
        except zlib.error:
            return bytes(out), False
        if decompressor.eof:
            return bytes(out), True
    return bytes(out), False


def deflate_offset(member_bytes):
    flags = member_bytes[3]
    offset = 10
    if flags & 4:
        offset += 2 + int.from_bytes(member_bytes[offset:offset + 2], "little")
    for flag in (8, 16):
        if flags & flag:
            offset = member_bytes.index(0, offset) + 1
    if flags & 2:
        offset += 2
    return offset


# compare every member with zlib on its own input bytes
def zlib_check(stream, members):
    problems = []
    for index, member in enumerate(members):
        start = member.start >> 3
        end = member.end >> 3 if not member.failed else stream.stream_end(member.start >> 6) >> 3
        raw = stream.data[start:end]
        if not member.failed:
            try:
                expected = zlib.decompress(raw, 31)
            except zlib.error as error:
                problems.append("member %d: zlib rejects a member the model passed (%s)" % (index, error))
                continue
            if expected != bytes(member.data):
                problems.append("member %d: %d bytes differ from zlib's %d" % (index, len(member.data), len(expected)))
            continue
        if len(raw) < 4 or raw[:3] != b"\x1f\x8b\x08":
            if member.data:
                problems.append("member %d: bytes out of a member without a header" % index)
            continue
        decompressor = zlib.decompressobj(31)
        try:
            decompressor.decompress(raw)
            accepted = decompressor.eof
        except zlib.error:
            accepted = False
        if accepted:
            problems.append("member %d: zlib accepts a member the model failed (%s)" % (index, member.reason))
        partial, whole = partial_inflate(raw[deflate_offset(raw):])
        data = bytes(member.data)
        if whole and partial != data:
            problems.append("member %d: bytes differ from zlib's before the trailer check" % index)
        elif not whole and not (data.startswith(partial) and len(data) - len(partial) <= 8 * 258):
            problems.append("member %d: zlib's %d bytes before its error are not the start of the model's %d" % (
                index, len(partial), len(data)))
    return problems


def first_difference(got, expected):
    for index, (a, b) in enumerate(zip(got, expected)):
        if a != b:
            return "beat %d: model %X%X%02X%016X, file %X%X%02X%016X" % ((index,) + a + b)
    return "model has %d beats, file %d" % (len(got), len(expected))


def check_case(name, corrupt, options):
    base = os.path.join(CASES_DIR, name)
    for suffix in (".in.hex", ".out.hex", ".txt"):
        if not os.path.exists(base + suffix):
            return ["missing %s%s" % (name, suffix)], None
    beats = model.read_input_hex(base + ".in.hex")
    expected = model.read_output_hex(base + ".out.hex")
    figures = read_figures(base + ".txt")
    engine = model.Model(beats, **options)
    started = time.time()
    members = engine.run()
    elapsed = time.time() - started
    if corrupt:
        members[0].data[len(members[0].data) // 2] ^= 0x40
    problems = []
    got = model.output_beats(members)
    if got != expected:
        problems.append("output differs from %s.out.hex, %s" % (name, first_difference(got, expected)))
    problems += zlib_check(engine.stream, members)
    summary = {
        "members": len(members),
        "failed_members": sum(member.failed for member in members),
        "input_bytes": sum(bin(keep).count("1") for _, keep, _ in beats),
        "output_bytes": sum(len(member.data) for member in members),
        "input_beats": len(beats),
        "output_beats": len(got),
    }
    for key, value in summary.items():
        if figures.get(key) != value:
            problems.append("%s is %d, %s.txt says %s" % (key, value, name, figures.get(key)))
    if name in EXPECTATIONS:
        problems += EXPECTATIONS[name](engine.stats)
    summary["cycles"] = engine.cycles
    summary["seconds"] = elapsed
    summary["stats"] = engine.stats
    return problems, summary


# random multi-member streams with bit flips and cut streams, chunked against one-pass decode
def random_streams(count, options):
    sys.path.insert(0, os.path.join(HERE, "..", "tests"))
    import gen_cases
    import random
    passed = failed = 0
    for seed in range(count):
        rng = random.Random(seed)
        writer = gen_cases.LogWriter(seed)
        streams = [bytearray()]
        for k in range(rng.randrange(1, 7)):
            size = rng.choice((100, 3000, 20000, 60000, 120000))
            kind = rng.random()
            if kind < 0.5:
                data = gen_cases.zlib_member(writer.text(size), rng.choice((1, 6, 9)))
            elif kind < 0.8:
                data = gen_cases.zlib_member(gen_cases.word_salad(seed * 10 + k, size))
            else:
                plain = writer.text(size)
                data, _ = gen_cases.own_member([("stored", plain[i:i + 30000]) for i in range(0, size, 30000)])
            data = bytearray(data)
            chance = rng.random()
            if chance < 0.25:
                bit = rng.randrange(len(data) * 8)
                data[bit >> 3] ^= 1 << (bit & 7)
            streams[-1] += data
            if chance > 0.9:
                del streams[-1][len(streams[-1]) - rng.randrange(1, len(data)):]
                streams.append(bytearray())
        beats = model.input_beats([bytes(stream) for stream in streams if stream])
        expected = model.output_beats(model.decode_sequential(beats))
        try:
            got = model.output_beats(model.Model(beats, **options).run())
            problem = None if got == expected else first_difference(got, expected)
        except model.ModelError as error:
            problem = "model stopped: %s" % str(error).splitlines()[0]
        if problem:
            failed += 1
            print("random %d: FAIL, %s" % (seed, problem), flush=True)
        else:
            passed += 1
        if (seed + 1) % 25 == 0:
            print("random streams: %d of %d run" % (seed + 1, count), flush=True)
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Run the model on every case and check it against zlib.")
    parser.add_argument("names", nargs="*", help="cases to check (all by default)")
    parser.add_argument("--corrupt", metavar="NAME", help="flip a byte of the model's output for this case")
    parser.add_argument("--stats", action="store_true", help="print the model's counters for each case")
    parser.add_argument("--round-robin", action="store_true", help="assign lanes in strict rotation")
    parser.add_argument("--no-history-reload", action="store_true",
                        help="keep the history buffer across resolution")
    parser.add_argument("--strict-codes", action="store_true",
                        help="reject empty and single one-bit distance codes")
    parser.add_argument("--split-needs-free-lane", action="store_true",
                        help="end a chunk at a start only while a lane is free")
    parser.add_argument("--random", type=int, default=0, metavar="N",
                        help="also compare the chunked decode with the one-pass decode on N random streams")
    arguments = parser.parse_args()
    options = {
        "round_robin": arguments.round_robin,
        "history_reload": not arguments.no_history_reload,
        "strict_codes": arguments.strict_codes,
        "split_needs_free_lane": arguments.split_needs_free_lane,
    }
    # check every case on disk, the listed ones first
    found = sorted(name[:-len(".in.hex")] for name in os.listdir(CASES_DIR) if name.endswith(".in.hex"))
    names = arguments.names or CASE_ORDER + [name for name in found if name not in CASE_ORDER]
    passed = failed = 0
    for name in names:
        print("case %s: running" % name, flush=True)
        try:
            problems, summary = check_case(name, name == arguments.corrupt, options)
        except model.ModelError as error:
            problems, summary = ["model stopped: %s" % error], None
        if summary is not None:
            print("case %s: %d members (%d failed), %d input bytes, %d output bytes, "
                  "%d model cycles (estimate, %.2f output bytes per cycle), %.1f s" % (
                      name, summary["members"], summary["failed_members"], summary["input_bytes"],
                      summary["output_bytes"], summary["cycles"],
                      summary["output_bytes"] / max(summary["cycles"], 1), summary["seconds"]))
            if arguments.stats:
                for key in sorted(summary["stats"]):
                    print("    %s %d" % (key, summary["stats"][key]))
        for problem in problems:
            print("case %s:   %s" % (name, problem))
        if problems:
            failed += 1
            print("case %s: FAIL" % name, flush=True)
        else:
            passed += 1
            print("case %s: PASS" % name, flush=True)
    if arguments.random:
        extra_passed, extra_failed = random_streams(arguments.random, options)
        passed += extra_passed
        failed += extra_failed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
