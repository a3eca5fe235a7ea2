#!/usr/bin/env python3
# Onomichi-INFL reference model

import argparse
import sys

# settings and store sizes
CHUNK_MIN = 4096
BLOCK_SPLIT = 12288
CHUNK_WORDS = 2048
LANES = 4
TOKEN_LIMIT = 24576
WINDOW_BYTES = 32768
HISTORY_BYTES = 32
CANDIDATE_SLOTS = 8
SCAN_OFFSETS = 8

# start kinds
START_MEMBER = 0
START_BLOCK = 1
START_CONTINUATION = 2
START_FIRST = 3
START_NAMES = ("MEMBER", "BLOCK", "CONTINUATION", "FIRST")

# end kinds
END_SPLIT = 0
END_CUT = 1
END_STREAM = 2

# decode error codes
ERR_HEADER = 0
ERR_CODE = 1
ERR_SYMBOL = 2
ERR_DISTANCE = 3
ERR_STORED_LENGTH = 4
ERR_TRUNCATED = 5
ERR_BTYPE = 6
ERROR_NAMES = ("bad header", "incomplete or over-subscribed code", "invalid symbol",
               "distance too far", "stored length mismatch", "truncated", "bad block type")

PENDING = 0x8000

LENGTH_BASE = (3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258)
LENGTH_EXTRA = (0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0)
DIST_BASE = (1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
             257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
             8193, 12289, 16385, 24577)
DIST_EXTRA = (0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
              7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13)
CLEN_ORDER = (16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15)

# lane cycle costs, estimates only
COST_LITERAL = 1
COST_MATCH_MIN = 4
COST_COPY_BYTES = 4
COST_TABLE = 350
COST_STORED_HEADER = 4
COST_MEMBER_HEADER = 8
COST_RESTART = 4
COST_RESUME_FIXED = WINDOW_BYTES // 8
DRAIN_BYTES = 8


class ModelError(Exception):
    pass


class ModelDeadlock(ModelError):
    pass


# CRC32, reflected, no final inversion in the linear form
CRC_POLY = 0xEDB88320
CRC_TABLE = []
for _n in range(256):
    _c = _n
    for _k in range(8):
        _c = (_c >> 1) ^ CRC_POLY if _c & 1 else _c >> 1
    CRC_TABLE.append(_c)


def crc_linear(data, init):
    crc = init
    table = CRC_TABLE
    for byte in data:
        crc = table[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc


def crc32(data):
    return crc_linear(data, 0xFFFFFFFF) ^ 0xFFFFFFFF


def gf_multiply(a, b):
    m = 1 << 31
    p = 0
    while True:
        if a & m:
            p ^= b
            if (a & (m - 1)) == 0:
                break
        m >>= 1
        b = (b >> 1) ^ CRC_POLY if b & 1 else b >> 1
    return p


X2N_TABLE = [1 << 30]
for _k in range(1, 32):
    X2N_TABLE.append(gf_multiply(X2N_TABLE[-1], X2N_TABLE[-1]))


def x_power_bytes(length):
    # x^(8*length) mod P
    p = 1 << 31
    k = 3
    while length:
        if length & 1:
            p = gf_multiply(X2N_TABLE[k & 31], p)
        length >>= 1
        k += 1
    return p


def crc_fold(accumulator, segment_crc, segment_length):
    return gf_multiply(x_power_bytes(segment_length), accumulator) ^ segment_crc


# input beats and stream positions
class Stream:
    def __init__(self, beats):
        if not beats or not beats[-1][2]:
            raise ModelError("input must end with a tlast beat")
        parts = []
        self.bounds = []
        first = 0
        for index, (data, keep, last) in enumerate(beats):
            parts.append(data.to_bytes(8, "little"))
            if last:
                count = bin(keep).count("1")
                if keep != (1 << count) - 1 or count == 0:
                    raise ModelError("beat %d: tkeep %02x is not a run from bit 0" % (index, keep))
                self.bounds.append((first, index * 64 + count * 8))
                first = index + 1
            elif keep != 0xFF:
                raise ModelError("beat %d: partial tkeep without tlast" % index)
        self.data = b"".join(parts) + bytes(16)
        self.words = len(beats)
        self.word_stream = []
        for number, (first_word, end) in enumerate(self.bounds):
            last_word = (end - 1) >> 6
            self.word_stream.extend([number] * (last_word - first_word + 1))
        self.member_candidates = self._member_candidates()
        self.block_cache = {}

    def stream_end(self, word):
        return self.bounds[self.word_stream[word]][1]

    def stream_start(self, number):
        return self.bounds[number][0] * 64

    def bits(self, pos, count):
        byte = pos >> 3
        value = int.from_bytes(self.data[byte:byte + ((pos & 7) + count + 7 >> 3)], "little")
        return (value >> (pos & 7)) & ((1 << count) - 1)

    # member test on every byte offset
    def _member_candidates(self):
        found = []
        data = self.data
        for first_word, end in self.bounds:
            limit = end >> 3
            offset = data.find(b"\x1f\x8b\x08", first_word * 8, limit)
            while offset >= 0:
                if offset + 4 <= limit and data[offset + 3] & 0xE0 == 0:
                    found.append(offset * 8)
                offset = data.find(b"\x1f\x8b\x08", offset + 1, limit)
        by_word = {}
        for pos in found:
            by_word.setdefault(pos >> 6, []).append(pos)
        self.member_list = found
        return by_word

    def next_member_candidate(self, pos, number):
        # first member header strictly after pos in stream number
        end = self.bounds[number][1]
        for candidate in self.member_list:
            if candidate > pos and candidate < end:
                return candidate
        return None

    # block test on every bit offset, first hit per word
    def block_candidate(self, word):
        if word in self.block_cache:
            return self.block_cache[word]
        end = self.stream_end(word)
        found = None
        for bit in range(64):
            if block_test(self, word * 64 + bit, end):
                found = word * 64 + bit
                break
        self.block_cache[word] = found
        return found


def block_test(stream, pos, end):
    if pos + 17 > end:
        return False
    head = stream.bits(pos, 17)
    if (head >> 1) & 3 != 2:
        return False
    if (head >> 3) & 31 > 29 or (head >> 8) & 31 > 29:
        return False
    count = (head >> 13) + 4
    if pos + 17 + 3 * count > end:
        return False
    lengths = stream.bits(pos + 17, 3 * count)
    tally = [0] * 8
    for i in range(count):
        tally[(lengths >> (3 * i)) & 7] += 1
    left = 1
    for length in range(1, 8):
        left = 2 * left - tally[length]
        if left < 0:
            return False
    return left == 0


# Huffman decoding
class NeedInput(Exception):
    pass


class DecodeError(Exception):
    def __init__(self, code):
        super().__init__(ERROR_NAMES[code])
        self.code = code


class Reader:
    __slots__ = ("data", "pos", "limit", "final")

    def __init__(self, data, pos, limit, final):
        self.data = data
        self.pos = pos
        self.limit = limit
        self.final = final

    def take(self, count):
        pos = self.pos
        end = pos + count
        if end > self.limit:
            if self.final:
                raise DecodeError(ERR_TRUNCATED)
            raise NeedInput()
        byte = pos >> 3
        value = int.from_bytes(self.data[byte:(end + 7) >> 3], "little") >> (pos & 7)
        self.pos = end
        return value & ((1 << count) - 1)

    def align(self):
        self.pos = (self.pos + 7) & ~7


FAST_BITS = 9


class Code:
    __slots__ = ("count", "symbol", "fast", "left", "used")


def build_code(lengths):
    count = [0] * 16
    for length in lengths:
        count[length] += 1
    code = Code()
    code.count = count
    code.used = len(lengths) - count[0]
    left = 1
    for length in range(1, 16):
        left = 2 * left - count[length]
        if left < 0:
            code.left = -1
            return code
    code.left = left
    offset = [0] * 16
    for length in range(1, 15):
        offset[length + 1] = offset[length] + count[length]
    symbol = [0] * code.used
    for value, length in enumerate(lengths):
        if length:
            symbol[offset[length]] = value
            offset[length] += 1
    code.symbol = symbol

    # fill the short-code lookup
    fast = [0] * (1 << FAST_BITS)
    next_code = [0] * 16
    value = 0
    for length in range(1, 16):
        value = (value + (count[length - 1] if length > 1 else 0)) << 1
        next_code[length] = value
    for value, length in enumerate(lengths):
        if length == 0:
            continue
        canonical = next_code[length]
        next_code[length] += 1
        if length > FAST_BITS:
            continue
        reverse = int(format(canonical, "0%db" % length)[::-1], 2)
        for high in range(1 << (FAST_BITS - length)):
            fast[reverse | (high << length)] = (value << 4) | length
    code.fast = fast
    return code


def decode_symbol(reader, code):
    pos = reader.pos
    if pos + FAST_BITS <= reader.limit:
        byte = pos >> 3
        peek = (int.from_bytes(reader.data[byte:byte + 3], "little") >> (pos & 7)) & ((1 << FAST_BITS) - 1)
        entry = code.fast[peek]
        if entry:
            reader.pos = pos + (entry & 15)
            return entry >> 4
    count = code.count
    value = first = index = 0
    for length in range(1, 16):
        value |= reader.take(1)
        number = count[length]
        if value - number < first:
            return code.symbol[index + value - first]
        index += number
        first += number
        first <<= 1
        value <<= 1
    raise DecodeError(ERR_SYMBOL)


FIXED_LITERAL = build_code([8] * 144 + [9] * 112 + [7] * 24 + [8] * 8)
FIXED_DISTANCE = build_code([5] * 32)


class Inflater:
    # One call of step() decodes one item: a member header, a block header, a symbol,
    # a run of stored bytes or a trailer. State changes only after the last read of an
    # item, so an item that runs out of captured input is retried whole later.

    def __init__(self, data, pos, kind, strict=False):
        self.data = data
        self.pos = pos
        self.state = "header" if kind in (START_MEMBER, START_FIRST) else "block"
        self.member_bytes = None
        self.final_block = False
        self.literal = None
        self.distance = None
        self.stored_left = 0
        self.strict = strict

    def step(self, limit, final):
        start = self.pos
        if self.state in ("error", "done"):
            return ("idle", start)
        reader = Reader(self.data, start, limit, final)
        try:
            event = getattr(self, "_" + self.state)(reader)
        except NeedInput:
            return ("wait", start)
        except DecodeError as error:
            self.state = "error"
            return ("error", start, error.code)
        self.pos = reader.pos
        return event

    def _header(self, reader):
        start = reader.pos
        if start == reader.limit and reader.final:
            self.state = "done"
            return ("stream_end", start)
        id1 = reader.take(8)
        id2 = reader.take(8)
        method = reader.take(8)
        flags = reader.take(8)
        if id1 != 0x1F or id2 != 0x8B or method != 8 or flags & 0xE0:
            raise DecodeError(ERR_HEADER)
        reader.take(32)
        reader.take(16)
        if flags & 4:
            extra = reader.take(16)
            for _ in range(extra):
                reader.take(8)
        for flag in (8, 16):
            if flags & flag:
                while reader.take(8):
                    pass
        if flags & 2:
            # header CRC16 is skipped, not checked
            reader.take(16)
        self.state = "block"
        self.member_bytes = 0
        return ("member", start)

    def _block(self, reader):
        start = reader.pos
        last = reader.take(1)
        kind = reader.take(2)
        if kind == 0:
            reader.align()
            length = reader.take(16)
            complement = reader.take(16)
            if length != complement ^ 0xFFFF:
                raise DecodeError(ERR_STORED_LENGTH)
            self.stored_left = length
            self.state = "stored"
        elif kind == 1:
            self.literal = FIXED_LITERAL
            self.distance = FIXED_DISTANCE
            self.state = "huffman"
        elif kind == 2:
            self.literal, self.distance = self._dynamic(reader)
            self.state = "huffman"
        else:
            raise DecodeError(ERR_BTYPE)
        self.final_block = bool(last)
        return ("block", start, kind)

    def _dynamic(self, reader):
        literals = reader.take(5) + 257
        distances = reader.take(5) + 1
        count = reader.take(4) + 4
        # HDIST may declare 32 codes (RFC 1951, 3.2.7); symbols 30 and 31 fail where the data uses them
        if literals > 286:
            raise DecodeError(ERR_HEADER)
        lengths = [0] * 19
        for i in range(count):
            lengths[CLEN_ORDER[i]] = reader.take(3)
        length_code = build_code(lengths)
        if length_code.left != 0:
            raise DecodeError(ERR_CODE)

        # read code lengths with repeats
        total = literals + distances
        lengths = []
        while len(lengths) < total:
            symbol = decode_symbol(reader, length_code)
            if symbol < 16:
                lengths.append(symbol)
                continue
            if symbol == 16:
                if not lengths:
                    raise DecodeError(ERR_CODE)
                value = lengths[-1]
                repeat = 3 + reader.take(2)
            elif symbol == 17:
                value = 0
                repeat = 3 + reader.take(3)
            else:
                value = 0
                repeat = 11 + reader.take(7)
            if len(lengths) + repeat > total:
                raise DecodeError(ERR_CODE)
            lengths.extend([value] * repeat)

        # check both codes
        literal_lengths = lengths[:literals]
        distance_lengths = lengths[literals:]
        if literal_lengths[256] == 0:
            raise DecodeError(ERR_CODE)
        literal = build_code(literal_lengths)
        distance = build_code(distance_lengths)
        if literal.left < 0 or distance.left < 0:
            raise DecodeError(ERR_CODE)
        if literal.left > 0 and (self.strict or literal.used != 1 or literal.count[1] != 1):
            raise DecodeError(ERR_CODE)
        if distance.left > 0 and distance.used > 0:
            if self.strict or distance.used != 1 or distance.count[1] != 1:
                raise DecodeError(ERR_CODE)
        if distance.used == 0 and self.strict:
            raise DecodeError(ERR_CODE)
        return literal, distance

    def _stored(self, reader):
        if self.stored_left == 0:
            return self._block_end(reader)
        available = (reader.limit - reader.pos) >> 3
        count = min(self.stored_left, available)
        if count == 0:
            reader.take(8)
        start = reader.pos >> 3
        reader.pos += count * 8
        self.stored_left -= count
        if self.member_bytes is not None:
            self.member_bytes += count
        return ("bytes", self.data[start:start + count])

    def _block_end(self, reader):
        self.state = "trailer" if self.final_block else "block"
        return ("block_end", reader.pos, self.final_block)

    def _huffman(self, reader):
        symbol = decode_symbol(reader, self.literal)
        if symbol < 256:
            if self.member_bytes is not None:
                self.member_bytes += 1
            return ("lit", symbol)
        if symbol == 256:
            return self._block_end(reader)
        symbol -= 257
        if symbol >= 29:
            raise DecodeError(ERR_SYMBOL)
        length = LENGTH_BASE[symbol] + reader.take(LENGTH_EXTRA[symbol])
        if self.distance.used == 0:
            raise DecodeError(ERR_SYMBOL)
        symbol = decode_symbol(reader, self.distance)
        if symbol >= 30:
            raise DecodeError(ERR_SYMBOL)
        distance = DIST_BASE[symbol] + reader.take(DIST_EXTRA[symbol])
        if self.member_bytes is not None:
            if distance > self.member_bytes:
                raise DecodeError(ERR_DISTANCE)
            self.member_bytes += length
        return ("match", length, distance)

    def _trailer(self, reader):
        reader.align()
        crc = reader.take(32)
        size = reader.take(32)
        self.state = "header"
        return ("member_end", reader.pos, crc, size)


# output members and beats
class Member:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.data = bytearray()
        self.failed = False
        self.reason = ""
        self.accumulator = None
        self.segments = 0

    def add(self, data):
        if not data:
            return
        if self.accumulator is None:
            self.accumulator = crc_linear(data, 0xFFFFFFFF)
        else:
            self.accumulator = crc_fold(self.accumulator, crc_linear(data, 0), len(data))
        self.segments += 1
        self.data += data

    def close(self, end, crc=None, size=None, error=None):
        self.end = end
        if error is not None:
            self.failed = True
            self.reason = "%s at bit %d" % (ERROR_NAMES[error], end)
            return
        accumulator = 0xFFFFFFFF if self.accumulator is None else self.accumulator
        if accumulator ^ 0xFFFFFFFF != crc:
            self.failed = True
            self.reason = "CRC mismatch"
        elif len(self.data) & 0xFFFFFFFF != size:
            self.failed = True
            self.reason = "ISIZE mismatch"


def output_beats(members):
    beats = []
    for member in members:
        data = member.data
        user = 1 if member.failed else 0
        if not data:
            beats.append((user, 1, 0, 0))
            continue
        for offset in range(0, len(data), 8):
            piece = data[offset:offset + 8]
            last = offset + 8 >= len(data)
            beats.append((user if last else 0, int(last), (1 << len(piece)) - 1,
                          int.from_bytes(piece, "little")))
    return beats


# plain one-pass decode, the specification of the output
def decode_sequential(beats, strict=False):
    stream = Stream(beats)
    members = []
    for number, (first_word, end) in enumerate(stream.bounds):
        pos = first_word * 64
        while pos is not None:
            decoder = Inflater(stream.data, pos, START_FIRST, strict)
            member = None
            output = bytearray()
            while True:
                event = decoder.step(end, True)
                kind = event[0]
                if kind == "lit":
                    output.append(event[1])
                elif kind == "match":
                    length, distance = event[1], event[2]
                    if distance >= length:
                        output += output[len(output) - distance:len(output) - distance + length]
                    else:
                        for _ in range(length):
                            output.append(output[-distance])
                elif kind == "bytes":
                    output += event[1]
                elif kind == "member":
                    member = Member(event[1])
                    output = bytearray()
                elif kind == "member_end":
                    member.add(bytes(output))
                    member.close(event[1], event[2], event[3])
                    members.append(member)
                    member = None
                    output = bytearray()
                elif kind == "stream_end":
                    pos = None
                    break
                elif kind == "error":
                    if member is None:
                        member = Member(event[1])
                    member.add(bytes(output))
                    member.close(event[1], error=event[2])
                    members.append(member)
                    pos = stream.next_member_candidate(event[1], number)
                    break
    return members


# chunked decode with four lanes
class Chunk:
    def __init__(self, number, lane, start_pos, kind):
        self.number = number
        self.lane = lane
        self.start_pos = start_pos
        self.start_word = start_pos >> 6
        self.kind = kind
        self.end_kind = None
        self.end_pos = None


class Lane:
    def __init__(self, model, index):
        self.model = model
        self.index = index
        self.release()

    def release(self):
        self.chunk = None
        self.status = "free"
        self.decoder = None
        self.out = []
        self.origin = []
        self.marks = []
        self.window = b""
        self.candidates = []
        self.confirmed = False
        self.stop = None
        self.backlog = None
        self.stale = None
        self.resume_index = None
        self.emitted = 0
        self.free_at = 0
        self.finish_time = 0
        self.ended = False
        self.search_pos = None

    def assign(self, chunk, now):
        self.release()
        self.chunk = chunk
        self.first_word = chunk.start_word
        self.last_word = chunk.start_word - 1
        self.avail_end = chunk.start_word * 64
        self.final = False
        self.time = now
        self.confirmed = chunk.kind == START_FIRST
        self.begin(chunk.start_pos, chunk.kind)

    def begin(self, pos, kind):
        self.start_pos = pos
        self.start_kind = kind
        self.out = []
        self.origin = []
        self.marks = []
        self.backlog = None
        self.emitted = 0
        self.resume_index = None
        self.stale = None
        self.search_pos = None
        if kind == START_CONTINUATION:
            self.status = "idle"
            self.decoder = None
            self.token_mode = False
            return
        self.token_mode = kind == START_BLOCK
        self.decoder = Inflater(self.model.stream.data, pos, kind, self.model.strict_codes)
        self.status = "run"

    # capture from the broadcast bus
    def capture(self, word, seeking, now):
        stream = self.model.stream
        self.last_word = word
        end = stream.stream_end(word)
        self.avail_end = min((word + 1) * 64, end)
        self.final = self.avail_end == end
        found = [pos for pos in stream.member_candidates.get(word, ()) if pos > self.chunk.start_pos]
        found = [(pos, START_MEMBER) for pos in found]
        if seeking:
            block = stream.block_candidate(word)
            if block is not None and block > self.chunk.start_pos:
                found.append((block, START_BLOCK))
        # only an unconfirmed lane lists candidates, for its retries
        for entry in sorted(found):
            if not self.confirmed and len(self.candidates) < CANDIDATE_SLOTS:
                self.candidates.append(entry)
        if self.status == "wait_capture":
            self.set_status("run")
            self.time = max(self.time, now)

    def end(self, kind, pos):
        self.ended = True
        self.chunk.end_kind = kind
        self.chunk.end_pos = pos
        self.candidates = [entry for entry in self.candidates if entry[0] < pos]
        if self.status == "wait_capture":
            self.set_status("need_input")

    def set_status(self, status):
        if status != self.status:
            self.status = status
            self.model.dirty = True

    def set_stop(self, stop):
        if stop == self.stop:
            return
        self.stop = stop
        if self.status == "stopped":
            self.set_status("run")

    # restart at the next listed candidate, or hold the chunk as a continuation
    def abandon(self, now, reason):
        model = self.model
        model.stats["abandoned"] += 1
        model.stats["abandoned_" + reason] += 1
        failed = self.start_pos
        self.candidates = [entry for entry in self.candidates if entry[0] > failed]
        self.time = max(self.time, now) + COST_RESTART
        self.model.dirty = True
        if self.candidates:
            pos, kind = self.candidates.pop(0)
            self.begin(pos, kind)
            model.stats["restarts"] += 1
        else:
            self.begin(failed, START_CONTINUATION)
            model.stats["continuations_found"] += 1

    # store writes
    def write_literals(self, values, where):
        if self.token_mode:
            room = TOKEN_LIMIT - len(self.out)
            if room < len(values):
                self.backlog = ("bytes", values[room:], where)
                values = values[:room]
                self.set_status("full")
                self.model.stats["full"] += 1
        self.out.extend(values)
        self.origin.extend([where] * len(values))
        self.resume_index = None

    def copy(self, length, distance, where):
        out = self.out
        window = self.window
        model = self.model
        if self.resume_index is not None:
            if distance <= HISTORY_BYTES and len(out) - distance < self.resume_index:
                model.stats["short_copy_after_resume"] += 1
            self.resume_index = None
        for k in range(length):
            if self.token_mode and len(out) >= TOKEN_LIMIT:
                self.backlog = ("copy", length - k, distance, where)
                self.set_status("full")
                model.stats["full"] += 1
                return
            source = len(out) - distance
            if source >= 0:
                value = out[source]
                if self.stale is not None and distance <= HISTORY_BYTES:
                    base = self.stale[0]
                    if base - HISTORY_BYTES <= source < base:
                        value = self.stale[1][source - base + HISTORY_BYTES] & 0xFF
            elif self.token_mode:
                value = PENDING | (-source - 1)
            else:
                if -source > len(window):
                    raise ModelError("lane %d: copy reaches before its window" % self.index)
                value = window[len(window) + source]
            out.append(value)
            self.origin.append(where)

    # After a member error a confirmed lane applies the member test to its own input, one byte a cycle from the
    # byte after the error, and counts only a header before its stop.
    def search(self, now):
        stream = self.model.stream
        limit = self.avail_end
        if self.stop is not None:
            limit = min(limit, self.stop[0])
        found = None
        for candidate in stream.member_list:
            if candidate >= self.search_pos:
                found = candidate
                break
        if found is not None and found < limit and found + 32 <= self.avail_end:
            self.time += (found - self.search_pos) // 8 + COST_RESTART
            self.search_pos = None
            self.decoder = Inflater(stream.data, found, START_MEMBER, self.model.strict_codes)
            self.window = b""
            self.model.stats["member_searches_found"] += 1
            return
        at_stop = self.stop is not None and self.avail_end >= self.stop[0]
        if at_stop or self.final:
            self.time += max(0, limit - self.search_pos) // 8
            self.set_status("done")
            self.finish_time = self.time
            self.model.member_failed(self, self.error_pos, now)
            return
        self.time += max(0, limit - self.search_pos) // 8
        self.search_pos = max(self.search_pos, limit - 24)
        self.set_status("need_input" if self.ended else "wait_capture")

    # decode one item
    def step(self, now):
        model = self.model
        if self.search_pos is not None:
            self.search(now)
            return
        if self.backlog is not None:
            backlog = self.backlog
            self.backlog = None
            if backlog[0] == "copy":
                self.copy(backlog[1], backlog[2], backlog[3])
                self.time += max(COST_MATCH_MIN, -(-backlog[1] // COST_COPY_BYTES))
            else:
                self.write_literals(backlog[1], backlog[2])
                self.time += -(-len(backlog[1]) // 8)
            return
        decoder = self.decoder
        where = decoder.pos
        event = decoder.step(self.avail_end, self.final)
        kind = event[0]
        if kind == "lit":
            self.emitted += 1
            self.write_literals([event[1]], where)
            self.time += COST_LITERAL
        elif kind == "match":
            self.emitted += event[1]
            self.copy(event[1], event[2], where)
            self.time += max(COST_MATCH_MIN, -(-event[1] // COST_COPY_BYTES))
        elif kind == "bytes":
            self.emitted += len(event[1])
            self.write_literals(list(event[1]), where)
            self.time += -(-len(event[1]) // 8)
        elif kind == "block":
            self.time += COST_STORED_HEADER if event[2] == 0 else COST_TABLE
            model.stats["block_headers"] += 1
        elif kind == "member":
            self.marks.append(("start", len(self.out), event[1]))
            self.time += COST_MEMBER_HEADER
        elif kind == "block_end":
            self.time += 1
            if self.stop == (event[1], START_BLOCK) and not event[2]:
                self.set_status("stopped")
        elif kind == "member_end":
            self.marks.append(("end", len(self.out), event[1], event[2], event[3]))
            self.time += 2
            if self.stop == (event[1], START_MEMBER):
                self.set_status("stopped")
        elif kind == "stream_end":
            self.set_status("done" if self.confirmed else "stream_done")
            self.finish_time = self.time
        elif kind == "wait":
            self.set_status("need_input" if self.ended else "wait_capture")
        elif kind == "error":
            if self.confirmed:
                self.marks.append(("error", len(self.out), event[1], event[2]))
                model.stats["member_errors"] += 1
                self.error_pos = event[1]
                self.search_pos = ((event[1] >> 3) + 1) * 8
            else:
                model.stats["abandoned_error_" + ERROR_NAMES[event[2]].split()[0]] += 1
                self.abandon(now, "error")
        else:
            raise ModelError("lane %d: unexpected decoder event %r" % (self.index, event))


class Stats(dict):
    def __missing__(self, key):
        return 0


class Model:
    def __init__(self, beats, round_robin=False, history_reload=True, strict_codes=False,
                 split_needs_free_lane=False, trace=None):
        self.stream = Stream(beats)
        self.round_robin = round_robin
        self.history_reload = history_reload
        self.strict_codes = strict_codes
        self.split_needs_free_lane = split_needs_free_lane
        self.trace = trace
        self.lanes = [Lane(self, i) for i in range(LANES)]
        self.chunks = []
        self.members = []
        self.open_member = None
        self.stats = Stats()
        self.dirty = True
        self.chunk_count = 0

        # dispatcher state
        self.next_word = 0
        self.pending = (0, START_FIRST)
        self.current = None
        self.last_lane = LANES - 1
        self.dispatch_time = 0
        self.merger_time = 0.0

    def log(self, now, text):
        if self.trace:
            self.trace.write("%8d  %s\n" % (now, text))

    # dispatcher
    def pick_lane(self):
        if self.round_robin:
            lane = self.lanes[(self.last_lane + 1) % LANES]
            return lane if lane.status == "free" else None
        for k in range(1, LANES + 1):
            lane = self.lanes[(self.last_lane + k) % LANES]
            if lane.status == "free":
                return lane
        return None

    def lane_free_elsewhere(self, busy):
        return any(lane.status == "free" for lane in self.lanes if lane is not busy)

    def dispatch(self, now):
        stream = self.stream
        if self.current is None:
            lane = self.pick_lane()
            if lane is None:
                return False
            pos, kind = self.pending
            chunk = Chunk(self.chunk_count, lane, pos, kind)
            self.chunk_count += 1
            self.stats["chunks_" + START_NAMES[kind]] += 1
            self.last_lane = lane.index
            lane.assign(chunk, now)
            self.chunks.append(chunk)
            self.current = chunk
            self.dirty = True
            self.log(now, "chunk %d -> lane %d at bit %d (%s)" % (chunk.number, lane.index, pos, START_NAMES[kind]))
        chunk = self.current
        lane = chunk.lane
        word = self.next_word
        offset = word - chunk.start_word
        seeking = offset >= BLOCK_SPLIT // 8
        lane.capture(word, seeking, now)
        self.dispatch_time = now + (64 // SCAN_OFFSETS if seeking else 1)

        # find where the chunk ends
        split = None
        if offset >= CHUNK_MIN // 8:
            members = [pos for pos in stream.member_candidates.get(word, ()) if pos > chunk.start_pos]
            if members and (not self.split_needs_free_lane or self.lane_free_elsewhere(lane)):
                split = (members[0], START_MEMBER)
        if split is None and seeking:
            block = stream.block_candidate(word)
            if block is not None and block > chunk.start_pos:
                if not self.split_needs_free_lane or self.lane_free_elsewhere(lane):
                    split = (block, START_BLOCK)
        if split is not None:
            lane.end(END_SPLIT, split[0])
            self.pending = split
            self.current = None
            self.stats["splits_" + START_NAMES[split[1]]] += 1
        elif (word + 1) * 64 >= stream.stream_end(word):
            lane.end(END_STREAM, stream.stream_end(word))
            self.next_word = word + 1
            self.pending = (self.next_word * 64, START_FIRST)
            self.current = None
        elif offset == CHUNK_WORDS - 1:
            lane.end(END_CUT, (word + 1) * 64)
            self.next_word = word + 1
            self.pending = (self.next_word * 64, START_CONTINUATION)
            self.current = None
            self.stats["cuts"] += 1
        else:
            self.next_word = word + 1
        if self.current is None:
            self.dirty = True
        return True

    # A failed member whose lane found no later header: free the lanes after it up to the first that starts at a
    # member header, which is confirmed, or else resynchronize at the next member header not yet dispatched.
    def member_failed(self, lane, pos, now):
        index = self.chunks.index(lane.chunk)
        later = self.chunks[index + 1:]
        for number, chunk in enumerate(later):
            if chunk.lane.start_kind == START_MEMBER and chunk.lane.decoder is not None:
                for freed in later[:number]:
                    freed.lane.release()
                    self.chunks.remove(freed)
                    self.stats["freed_after_error"] += 1
                chunk.lane.confirmed = True
                chunk.lane.token_mode = False
                self.stats["confirmed_after_error"] += 1
                self.dirty = True
                self.log(now, "lane %d: member error at bit %d, lane %d confirmed" % (lane.index, pos,
                                                                                     chunk.lane.index))
                return
        for chunk in later:
            chunk.lane.release()
            self.stats["freed_after_error"] += 1
        del self.chunks[index + 1:]
        if self.current is not None and self.current is not lane.chunk and self.current not in self.chunks:
            self.current = None
        if self.current is lane.chunk:
            lane.ended = True
            self.current = None
        number = self.stream.word_stream[lane.chunk.start_word]
        floor = pos
        if self.current is None and self.pending[0] > pos:
            floor = self.pending[0] - 1
        elif self.next_word * 64 - 1 > pos:
            floor = self.next_word * 64 - 1
        resume = self.stream.next_member_candidate(floor, number)
        if resume is None:
            number += 1
            if number < len(self.stream.bounds):
                resume = self.stream.stream_start(number)
        if resume is None:
            self.next_word = self.stream.words
        else:
            self.next_word = resume >> 6
            self.pending = (resume, START_FIRST)
        self.dirty = True
        self.log(now, "lane %d: member error at bit %d, restart at %s" % (lane.index, pos, resume))

    # resolver
    def successor(self, index):
        if index + 1 < len(self.chunks):
            chunk = self.chunks[index + 1]
            if chunk.kind != START_FIRST:
                return chunk
        return None

    def move_words(self, target, source, last_word, now):
        count = last_word - target.last_word
        if count <= 0:
            return
        target.last_word = last_word
        end = self.stream.stream_end(last_word)
        target.avail_end = min((last_word + 1) * 64, end)
        target.final = target.avail_end == end
        target.time = max(target.time, now) + count
        self.stats["words_moved"] += count

    def resolve(self, now):
        changed = True
        while changed:
            changed = False
            for index, chunk in enumerate(self.chunks):
                lane = chunk.lane
                following = self.successor(index)
                stop = None
                if following is not None and following.lane.start_kind in (START_MEMBER, START_BLOCK):
                    stop = (following.lane.start_pos, following.lane.start_kind)
                lane.set_stop(stop)
                if not lane.confirmed:
                    continue
                if lane.status == "stream_done":
                    lane.set_status("done")
                    lane.finish_time = max(lane.time, now)
                    changed = True
                elif lane.status == "stopped" and following is not None:
                    self.confirm(lane, following.lane, now)
                    changed = True
                    break
                elif lane.status == "need_input" and following is not None:
                    other = following.lane
                    if other.start_kind == START_CONTINUATION:
                        if not other.ended:
                            continue
                        self.move_words(lane, other, other.last_word, now)
                        lane.ended = True
                        lane.chunk.end_kind = following.end_kind
                        lane.chunk.end_pos = following.end_pos
                        self.chunks.remove(following)
                        other.status = "releasing"
                        other.free_at = lane.time
                        self.stats["continuations_moved"] += 1
                        self.log(now, "lane %d: continuation moved into lane %d" % (other.index, lane.index))
                    else:
                        word = other.start_pos >> 6
                        if word > lane.last_word:
                            self.move_words(lane, other, word, now)
                            other.first_word = word
                        else:
                            self.stats["passed"] += 1
                            self.log(now, "lane %d passed bit %d: lane %d abandons" % (lane.index, other.start_pos, other.index))
                            other.abandon(now, "passed")
                            changed = True
                            break
                    lane.set_status("run")
                    lane.time = max(lane.time, now)
                    changed = True
                    break

    def confirm(self, lane, other, now):
        other.confirmed = True
        lane.set_status("done")
        lane.finish_time = max(lane.time, now)
        self.stats["confirmed_" + START_NAMES[other.start_kind]] += 1
        self.log(now, "lane %d stopped at bit %d: lane %d confirmed" % (lane.index, other.start_pos, other.index))
        if not other.token_mode:
            return

        # replace pending tokens from the predecessor's window
        window = bytes(lane.window[-WINDOW_BYTES:]) + bytes(lane.out)
        window = window[-WINDOW_BYTES:]
        member_bytes = lane.decoder.member_bytes
        if member_bytes is None:
            raise ModelError("lane %d confirmed without a member byte count" % lane.index)
        reach = min(len(window), member_bytes)
        tokens = other.out
        resolved = []
        for i, token in enumerate(tokens):
            if token & PENDING:
                value = token & 0x7FFF
                if value >= reach:
                    self.stats["resolve_errors"] += 1
                    origin = other.origin
                    other.out = resolved
                    other.origin = other.origin[:i]
                    other.marks = [mark for mark in other.marks if mark[1] <= i]
                    other.marks.append(("error", i, origin[i], ERR_DISTANCE))
                    other.token_mode = False
                    other.backlog = None
                    other.decoder.state = "error"
                    other.set_status("done")
                    other.finish_time = now
                    self.member_failed(other, other.marks[-1][2], now)
                    return
                resolved.append(window[len(window) - 1 - value])
            else:
                resolved.append(token)
        self.stats["resolutions"] += 1
        self.stats["tokens_resolved"] += len(tokens)
        if other.status == "full":
            self.stats["resolutions_after_full"] += 1
        if not self.history_reload:
            other.stale = (len(resolved), tokens[-HISTORY_BYTES:])
        other.out = resolved
        other.window = window
        other.token_mode = False
        other.resume_index = len(resolved)
        if other.decoder.member_bytes is None:
            other.decoder.member_bytes = member_bytes + other.emitted
        other.time = max(other.time, now) + len(tokens) // 4 + COST_RESUME_FIXED
        if other.status == "full":
            other.set_status("run")

    # merger and CRC combiner
    def drain(self, now):
        while self.chunks:
            chunk = self.chunks[0]
            lane = chunk.lane
            if not (lane.confirmed and lane.status == "done"):
                return
            self.take_output(lane)
            self.merger_time = max(self.merger_time + len(lane.out) / DRAIN_BYTES, lane.finish_time + 1)
            lane.status = "releasing"
            lane.free_at = int(self.merger_time + 0.999)
            self.chunks.pop(0)
            self.dirty = True

    def take_output(self, lane):
        out = lane.out
        done = 0
        for mark in lane.marks:
            index = mark[1]
            if index > done:
                self.add_output(out[done:index])
                done = index
            if mark[0] == "start":
                if self.open_member is not None:
                    raise ModelError("member at bit %d opened inside another" % mark[2])
                self.open_member = Member(mark[2])
            elif mark[0] == "end":
                self.open_member.close(mark[2], mark[3], mark[4])
                self.members.append(self.open_member)
                self.open_member = None
            else:
                if self.open_member is None:
                    self.open_member = Member(mark[2])
                self.open_member.close(mark[2], error=mark[3])
                self.members.append(self.open_member)
                self.open_member = None
        if done < len(out):
            self.add_output(out[done:])

    def add_output(self, values):
        if max(values) > 0xFF:
            raise ModelError("pending token reached the output")
        data = bytes(values)
        if self.open_member is None:
            raise ModelError("output outside a member")
        self.open_member.add(data)

    # event loop
    def run(self):
        now = 0
        lanes = self.lanes
        while True:
            for lane in lanes:
                if lane.status == "releasing" and lane.free_at <= now:
                    lane.release()
                    self.dirty = True
            if self.dirty:
                self.dirty = False
                self.resolve(now)
                self.drain(now)
            if any(lane.status == "releasing" and lane.free_at <= now for lane in lanes):
                continue

            # choose the next actor
            best = None
            actor = None
            for lane in lanes:
                if lane.status == "run":
                    if best is None or lane.time < best:
                        best = lane.time
                        actor = lane
                elif lane.status == "releasing":
                    if best is None or lane.free_at < best:
                        best = lane.free_at
                        actor = None
            dispatching = self.next_word < self.stream.words or self.current is not None
            if dispatching and (self.current is not None or self.pick_lane() is not None):
                if best is None or self.dispatch_time < best:
                    best = self.dispatch_time
                    actor = "dispatch"
            if best is None:
                if not dispatching and not self.chunks:
                    break
                raise ModelDeadlock(self.describe(now))
            now = max(now, best)
            if actor == "dispatch":
                self.dispatch(now)
            elif actor is not None:
                actor.step(now)
        if self.open_member is not None:
            raise ModelError("stream ended inside an open member")
        self.cycles = int(self.merger_time + 0.999)
        return self.members

    def describe(self, now):
        lines = ["deadlock at cycle %d, next word %d of %d" % (now, self.next_word, self.stream.words)]
        for lane in self.lanes:
            chunk = lane.chunk
            lines.append("  lane %d: %s%s, chunk %s, start %s %s" % (
                lane.index, lane.status, " confirmed" if lane.confirmed else "",
                chunk.number if chunk else "-", START_NAMES[lane.start_kind] if chunk else "-",
                lane.start_pos if chunk else "-"))
        return "\n".join(lines)


# hex files
def read_input_hex(path):
    beats = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if len(line) != 19:
                raise ModelError("%s:%d: expected 19 hex digits" % (path, number))
            if line == "F" * 19:
                return beats
            value = int(line, 16)
            beats.append((value & ((1 << 64) - 1), (value >> 64) & 0xFF, value >> 72))
    raise ModelError("%s: no closing sentinel line" % path)


def read_output_hex(path):
    beats = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if len(line) != 20:
                raise ModelError("%s:%d: expected 20 hex digits" % (path, number))
            if line == "F" * 20:
                return beats
            value = int(line, 16)
            beats.append((value >> 76, (value >> 72) & 0xF, (value >> 64) & 0xFF, value & ((1 << 64) - 1)))
    raise ModelError("%s: no closing sentinel line" % path)


def write_input_hex(path, beats):
    with open(path, "w") as handle:
        for data, keep, last in beats:
            handle.write("%01X%02X%016X\n" % (last, keep, data))
        handle.write("F" * 19 + "\n")


def write_output_hex(path, beats):
    with open(path, "w") as handle:
        for user, last, keep, data in beats:
            handle.write("%01X%01X%02X%016X\n" % (user, last, keep, data))
        handle.write("F" * 20 + "\n")


def input_beats(streams):
    beats = []
    for data in streams:
        if not data:
            raise ModelError("a stream needs at least one byte")
        for offset in range(0, len(data), 8):
            piece = data[offset:offset + 8]
            last = offset + 8 >= len(data)
            beats.append((int.from_bytes(piece, "little"), (1 << len(piece)) - 1, int(last)))
    return beats


def main():
    parser = argparse.ArgumentParser(description="Run the chunked decode on one input file.")
    parser.add_argument("input", help="NAME.in.hex")
    parser.add_argument("--output", help="write the output beats to this .out.hex file")
    parser.add_argument("--trace", action="store_true", help="print chunk and lane events")
    parser.add_argument("--round-robin", action="store_true", help="assign lanes in strict rotation")
    parser.add_argument("--no-history-reload", action="store_true",
                        help="keep the history buffer across resolution")
    parser.add_argument("--strict-codes", action="store_true",
                        help="reject empty and single one-bit distance codes")
    parser.add_argument("--split-needs-free-lane", action="store_true",
                        help="end a chunk at a start only while a lane is free")
    arguments = parser.parse_args()
    beats = read_input_hex(arguments.input)
    model = Model(beats, arguments.round_robin, not arguments.no_history_reload, arguments.strict_codes,
                  arguments.split_needs_free_lane, sys.stdout if arguments.trace else None)
    members = model.run()
    out = output_beats(members)
    total = sum(len(member.data) for member in members)
    print("members %d, failed %d, output bytes %d, beats %d" % (
        len(members), sum(member.failed for member in members), total, len(out)))
    for member in members:
        if member.failed:
            print("  failed member at bit %d: %s" % (member.start, member.reason))
    print("model cycles %d (estimate), %.2f output bytes per cycle (estimate)" % (
        model.cycles, total / max(model.cycles, 1)))
    for key in sorted(model.stats):
        print("  %s %d" % (key, model.stats[key]))
    if arguments.output:
        write_output_hex(arguments.output, out)


if __name__ == "__main__":
    main()
