Onomichi-INFL specification
===========================

Design
------

Onomichi-INFL is the gzip decompressor of the storage controller. It takes one
compressed stream on a 64-bit AXI4-Stream and returns the decompressed bytes on
another, in stream order, one gzip member after the other. Four identical decode
lanes work on different parts of the stream at the same time, so the block
sustains 4 output bytes per cycle although a single lane decodes about 3. It
runs at 85 MHz on IHP SG13G2 and has about 81,000 placed instances and 20 SRAM
macros.

The block is a long strip, and the data flows through it from west to east.
Compressed words enter at the west end, where the header scanner marks the
places at which a lane could start decoding and the dispatcher cuts the stream
into chunks. Each chunk goes east on the broadcast bus to one lane, which
captures it and decodes it into its own store. A lane that starts in the middle
of a member cannot know the bytes that the member's back-references reach before
its start, so it writes a pending token for each of them. Once the lane before
it has finished, the resolver at the west end replaces those tokens with bytes
read from the predecessor's store. The lanes then drain their bytes east, in
stream order, to the CRC combiner and the output merger at the east end, which
check each member's trailer and drive the output stream. A register port on its
own clock holds the settings, the status and the counters.

The design is built in two levels. The top level is ``infl``. The lane is the
partition ``infl_lane``, hardened once and placed four times. What is seen at
the ports and registers is given in the interface specification, and what chip
integration needs in the integration notes.

.. list-table:: Names
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Top level (module, design, sign-off configuration)
     - ``infl``
   * - Partition (module, design, sign-off configuration)
     - ``infl_lane``, placed as ``u_lane0`` to ``u_lane3`` from west to east
   * - Core clock and reset
     - ``clk`` (11.76 ns), ``rst_n`` (asserted low, asynchronously)
   * - Register-port clock and reset
     - ``reg_clk`` (40 ns, asynchronous to ``clk``), ``reg_rst_n``
   * - Modes
     - ``func``, and ``shift`` (both clocks at 40 ns, ``scan_en`` and ``test_mode`` high)
   * - Sizing parameter of ``infl``
     - ``SCAN_OFFSETS``, 4 by default, 4 to 16 accepted
   * - Shared types
     - package ``infl_pkg``
   * - Memory wrappers
     - ``infl_sram_2048x64``, ``infl_sram_512x16``
   * - Clock gate and synchronizer wrappers
     - ``infl_clock_gate`` (on ``sg13g2_slgcp_1``), ``infl_sync``

``SCAN_OFFSETS`` sets how many bit offsets the block-header test checks per
cycle. It changes the size of the scanner and the input rate while a block
candidate is sought, and never the output. It is set at the first synthesis to
the value that brings the top level nearest 13,000 cells.

Function and pipeline
---------------------

A gzip stream is a sequence of members. Each member is a header, a series of
Deflate blocks and an 8-byte trailer that holds the CRC32 and the length
(ISIZE) of the member's data. Decoding a Deflate block needs the 32 KB of output
before it, and a member's back-references never reach into the member before
it.

Stream positions are counted from the first beat after reset and keep counting
across ``s_axis_tlast``. A word index counts 8-byte words (29 bits), and a stream
bit position is the word index with the bit within the word (35 bits). Bits are
read least significant first, and byte 0 of a word is bits 7 to 0. Positions
wrap at 2\ :sup:`35` bits. Positions are only ever compared for equality or over
distances far below the wrap, so the wrap is not seen at the ports.

Ingress and scanner
~~~~~~~~~~~~~~~~~~~

Input words are accepted into a small FIFO and pass two tests, both feed-forward
pipelines whose results travel with the words as flags.

The member test checks all eight byte offsets of every word for a gzip member
header (bytes 1F 8B 08 with the reserved flag bits clear). It keeps up with one
word per cycle.

The block test checks ``SCAN_OFFSETS`` consecutive bit offsets per cycle for a
plausible dynamic Huffman block header: BTYPE is 2, HLIT and HDIST are at most
29, and the code-length code lengths form a complete prefix code. It therefore
covers ``SCAN_OFFSETS`` stream bits per cycle. About one random bit offset in
1,100 passes (one false candidate per 140 compressed bytes), so most block
candidates are false, and the lanes sort them out.

The stream moves at up to one word per cycle. It slows to the block test's rate
only while the dispatcher is seeking a block candidate, which STATUS shows.

Dispatcher
~~~~~~~~~~

The dispatcher cuts the stream into chunks and keeps them in a chunk table in
stream order. Each chunk has a start position and kind, an end position and
kind, and the lane that holds it. The chunk table alone gives the order of the
chunks. A chunk's predecessor and successor, the order of confirmation and
resolution, and the order in which lanes drain are all taken from it, never
from lane numbers.

A chunk ends at the first of these points:

1. ``s_axis_tlast``. The chunk ends after the beat's last valid byte (STREAM_END)
   and the next beat starts a new stream.
2. The first member header at or after ``CHUNK_MIN`` bytes from the chunk's
   start (SPLIT). The next chunk starts at the header, with the kind MEMBER.
3. If no member header has come by ``BLOCK_SPLIT`` bytes, the first block
   candidate after that point (SPLIT). The next chunk starts there, with the
   kind BLOCK.
4. If neither has come, the last word boundary at most 16 KiB (2,048 words)
   after the chunk's start (CUT). The next chunk is a continuation, which a lane
   holds but does not decode.

The end of a chunk never waits for a free lane. When a chunk ends and no lane is
free, the dispatcher holds the stream at that point, and ``s_axis_tready`` falls
once the ingress FIFO is full, until a lane becomes free. A chunk's boundaries
therefore depend only on the stream and the two settings, except after an error
(see Errors). The dispatcher compares a chunk's length with the values of
``CHUNK_MIN`` and ``BLOCK_SPLIT`` held at each input word, so a write while a
chunk is open applies from the next word on, and the output is the same
either way. Where ``BLOCK_SPLIT`` is below ``CHUNK_MIN``, the dispatcher
uses ``CHUNK_MIN`` in its place.

The dispatcher gives each new chunk to the next free lane. It searches from the
lane after the one it assigned last, from lane 0 after reset, in the order 0, 1,
2, 3, 0, and skips every lane that is not free. A lane counts as free from its FREED event, and all four
are free after reset.

The first chunk after reset, after ``s_axis_tlast`` or after a resynchronization
starts with the kind FIRST. It is a member start that is confirmed from the
start.

On the broadcast bus the dispatcher sends, for each chunk, an ASSIGN command,
the chunk's words in order and an END command. The word that holds a split
point is sent twice: as the last word of the old chunk, and after the new
chunk's ASSIGN as its first word. In the old chunk's copy the member and block
candidate flags at and after the split are cleared. A lane that has used up its
own candidates would otherwise start at its own end before END reaches it.

Lane
~~~~

A lane writes its captured words into the input region of its store and reads
them back through its bit reader. It parses member and block headers, builds the
code tables, decodes one symbol per cycle and copies matches at up to four bytes
per cycle into the store. Its decoder starts as soon as words arrive: a FIRST or
MEMBER start decodes in byte mode, a BLOCK start in token mode, and a
continuation is not decoded.

A lane that starts inside a member cannot resolve a distance that reaches before
its start. It writes a pending token for each such byte, and a copy of a pending
token copies the pointer unchanged. A distance beyond 32,768 bytes is an error.
For every start, a distance that reaches before the member's first byte is an
error too. A FIRST or MEMBER start counts the member's bytes from its start. A
BLOCK start learns the member's bytes before it from HALT (see Resolver), and
from then on it checks each distance against that count plus its own output. It
also keeps the furthest reach before its start of the distances decoded until
then. If that reach exceeds the count, the lane drops its output and decodes the
start again from its store, halted and with the count known, so the member fails
at the first such distance with the bytes before it. The resolver then finds no
pending token to resolve.

Every block is decoded by the same code rules, in every lane and for every kind
of start. A code with over-subscribed lengths is an error. An incomplete code is
an error, with two exceptions that RFC 1951 (section 3.2.7) allows: a distance
code that is empty or holds a single one-bit code, and a literal/length code
that holds a single one-bit code. Such a block is an error only if its data uses
a code that is missing. A literal/length code without the end-of-block code is
an error at the block header. A dynamic header may declare up to 32 distance
codes, and a distance symbol of 30 or 31 in the data is an error.

A block candidate is kept only if its whole header parses, the codes meet the
rules above, and the literal/length code holds the end-of-block code. The lane
keeps a list of the member and block candidates flagged in its own captured
input after its start (eight entries, further candidates dropped). On any decode
error before it is confirmed, the lane abandons its start, discards its output
and restarts at the next listed candidate after the failed one, in byte mode for
a member candidate and in token mode for a block candidate. With no candidate
left, it reports that its chunk is a continuation and stops decoding. The input
before its final start belongs to its predecessor. The input stays in the store
after an abandon, so the lane can decode an abandoned start again when the
resolver finds it true (see Resolver).

The list serves only these retries. A confirmed lane does not read it, because
a list of eight drops headers and a lane that is confirmed late may hold more
than eight before its confirmation. At a member error, a confirmed lane closes
the member at once, and its decoder then searches the lane's input for the next
member header. It applies the scanner's member test (bytes 1F 8B 08 and a flag
byte with its reserved bits clear) at one byte per cycle. The error position of
a member header that does not parse is its first byte, and the search starts at
the byte after it, so it also finds a header that overlaps the failed one (1F
1F 8B 08, for example). For any other error it is the first bit after the
header field or code in which the decoder finds the error, and for a distance
that reaches too far, the first bit after its extra bits. A member header that
starts among the bits read for that field or code is not found. The search then starts at
the first byte that begins at or after the error position. It counts only a
header that starts before the lane's stop. A stop at or before the error
position is the start of a successor inside the failed member, and the search
goes on past it. The search waits for input where the decoder would, so it also
covers input that the resolver moves in from a continuation or from a successor
whose start it has passed. The lane goes on at the first header found. If there
is none before a stop after the error position or the end of the stream, the
lane ends its output with an empty segment and reports the member error as
final (see Errors). Every member header in the lane's input is
therefore found, however many were flagged before the confirmation, and a chunk
that starts confirmed needs no list and never holds the broadcast bus for one.

A lane decodes only its own captured input, and stops when it reaches its stop
position, the start of its successor, at a member end or at the end of a block
that is not final. Where the successor holds a continuation, the stop is the
end of that continuation if a chunk starts there or the stream ends there. A
continuation that ends at a CUT is followed only by another continuation, so it
gives no stop. Only the trailer follows a final block, and no chunk starts
at a block after ``s_axis_tlast``, so neither of these block ends is a stop. A
member end at the end of the stream stops the lane wherever its stop lies. The
decoder decides the stop as it ends the block or member, and the decision
travels with that end through the copy engine, so the lane reports exactly the
stops at which its decoder went idle, even if the stop moves in between. If the
stop moves onto a block or member end that the decoder has left while it still
waits there for the next header, the decoder stops there as well. It sends its
events west on the event bus.

Resolver
~~~~~~~~

When a lane that is confirmed and holds only bytes stops exactly at its
successor's start, that start is true and the predecessor's window is final.
The resolver sends the successor CONFIRM or HALT with the start's position in
``arg``, and marks the successor confirmed only when its lane answers, because
the lane may abandon the start while the command is on its way. Confirmation
moves strictly in stream order.

A successor that started at a member header is already in byte mode. It is sent
CONFIRM, answers CONFIRMED, and goes on as it is.

A successor in token mode is resolved in these steps:

1. The resolver sends HALT with the member's bytes before the successor's start,
   which the predecessor's STOP reports. The lane finishes every copy in flight,
   empties its copy pipeline and its write assembly buffer, and reports HALTED
   (or first decodes its start again, see Lane). Nothing in
   the lane writes its store from then until RESUME. A decode error that the
   lane meets after HALT waits until RESUME and is then a member failure,
   because a halted start is true.
2. The resolver sends CONFIRM, reads the successor's tokens, looks up each
   pending one in the predecessor's store, and writes the resolved bytes back
   into the successor's store, packed eight to a word.
3. Ahead of the successor's first byte, it copies the part of the predecessor's
   final 32 KB that the successor's own output does not cover. Every resolved
   lane then holds a full window (or all output of the member so far), and every
   pending token of the next lane is found in one store.
4. The resolver sends RESUME with the new byte write position and marks the
   successor confirmed. The lane reloads its history buffer from the last 32
   resolved bytes in its store and goes on in byte mode. If the successor had
   stopped before HALT with no member end since its start (HALTED bit 17), the
   resolver adds the member's bytes before the start to the count of its STOP.

A lane whose live start is the one that CONFIRM or HALT names takes the command
as above. A lane that has abandoned the named start, whether it now decodes a
later candidate, waits for one or holds its chunk as a continuation, drops what
it is decoding and decodes the named start again from its store. CONFIRM makes
it a confirmed member start, and HALT a token-mode start that is halted from
its first cycle. The lane then reports START and answers with CONFIRMED or
HALTED as usual. The member at that start thus fails where its data fails, with
its bytes up to the error, whichever of the abandon and the command came first.

The lane may have reported its chunk as a continuation before the command
reached it, and that CONTINUATION can still be on the event bus after the
command has left. The resolver ignores a CONTINUATION from a lane that it has
named in CONFIRM or HALT, from the cycle in which it sends the command until the
lane is freed, so the named start stays live in the chunk table and the lane's
STOP and NEED_INPUT count. A CONTINUATION that arrives in the cycle in which the
resolver would decide on the command is entered in the chunk table first, and
the decision is taken again.

A predecessor can also stop at a start that its successor has already left,
because the decoder runs ahead of the copy engine and decides a stop before the
resolver has moved it. If the stop lies in the successor's captured input, which
begins with the word that holds its chunk's start, the resolver sets the
successor's start in the chunk table back to the predecessor's stop and sends
CONFIRM or HALT as above. A stop at a member end means a member start and a stop
at a block end a block start. A stop after the successor's current start is a
pass of that start (see below), or the end of a continuation. STOP carries only
the low 32 bits of the position, so the resolver places the stop by the sign of
its 32-bit difference from the successor's current start and takes the upper
bits from that start.

Captured input that lies before the successor's final start is moved into the
predecessor's store, and the predecessor continues from there in byte mode. All
of the successor's input is moved, and the successor is freed, when the
successor holds a continuation, or when a confirmed predecessor has passed the
successor's start, which shows that start to be false. The predecessor has
passed it when it reports a block end beyond it (PASSED), when it waits for
input at a position beyond it (NEED_INPUT), as it does when the start lies in a
block that runs past the end of the successor's input, or when it stops beyond
it, as it does at a member end at the end of the stream. A continuation is freed
only once its predecessor can no longer stop inside it, which is when the
predecessor has stopped after the continuation's last start or before its input,
or waits for input beyond all of it. Until then a stop that the predecessor
decided before the resolver moved it can still arrive, and the continuation's
lane, which holds that input, must decode on from it. The resolver keeps the
last position that each lane reports and compares it with the successor's
current start only once the lane is confirmed, because a lane that is not
confirmed may itself hold a false start. A lane whose start has been dropped
may go on decoding until it is freed, and the resolver ignores its STOP, PASSED
and NEED_INPUT. Whenever the successor restarts at a later candidate, the
resolver moves the predecessor's stop to the new start.

Errors
~~~~~~

Three events end a member in error: a decode error in a confirmed lane, a
trailer whose CRC32 or ISIZE does not match, and ``s_axis_tlast`` inside a
member. The merger closes the member with ``tlast`` and ``tuser`` set, and the
member's bytes are those decoded before the error. Every failed member ends with
this closing beat.

A confirmed lane that meets a decode error closes the member itself and then
searches its own input for the next member header (see Lane). It reports ERROR
with bit 39 set when it closes the member, and the resolver takes no action on
that report. A search that passes a successor's start inside the failed member
(see Lane) waits for input beyond it, so the resolver drops that start and
moves the successor's input in as for a continuation (see Resolver). Only when
the search ends without a header does the lane report ERROR again, with bit 39
clear. The lanes that hold later parts of that member are then freed, and the
first held
chunk whose current start is a member header after the error position is
confirmed as a new start once its lane answers CONFIRMED. A start at or before
the error position lies inside the failed member, so its chunk is freed, unless
its lane has just abandoned a start and is still choosing the next one, for
which the resolver waits. If no such chunk is held, the resolver tells the
dispatcher to resynchronize and names the newest chunk assigned, which may be
one whose lane has just been freed while it still captures. If that chunk is
still open, the dispatcher cuts it, and if it has ended at a block candidate or
a CUT that no lane has taken yet, the dispatcher drops that split. In both cases
it then hunts for the next member header in the stream and assigns the chunk
that starts there as FIRST, and the input before it is discarded. If the chunk
has ended at a member header that no lane has taken yet, the chunk that starts
there is assigned as FIRST. If it has ended at ``s_axis_tlast``, nothing is
dropped, and the next stream's first chunk is assigned as FIRST once a lane is
free. An ASSIGN can be on its way to the resolver as the
resynchronization leaves, so the resolver waits at least two cycles for it and
treats that chunk as a held one: a member start is confirmed, and a block start
is freed and the resynchronization is sent again. No error leaves a lane
waiting.

A lane that is not confirmed abandons its start at a decode error and looks for
its next candidate, since the start may be false. If its predecessor stops
exactly at that start, the start was true. The resolver names it in CONFIRM or
HALT, the lane decodes it again from its store as a true start, and the member
there fails at its real failure point with the bytes decoded before it (see
Resolver). The output is the same whichever of the abandon and the stop reaches
the resolver first.

Two cases are not covered, and both lose data without a hang. A confirmed lane
whose search for the next member header ends at its stop reports the error as
final, and the resolver then confirms its successor at the successor's current
start. If the successor has meanwhile abandoned a member start at that stop and
gone on to a later candidate, the members from that stop up to the successor's
current start get no closing beat and their bytes are lost, so MEMBERS and
FAILED do not count them. A successor that starts at a block candidate after
the error position is freed with the input that its lane has captured, so
member headers in that input are not searched. The members there are lost up to
the next held chunk that starts at a member header, or else up to the first
member header that the dispatcher reads after the resynchronization.

A member header that does not parse is a decode error of that member, so bytes
after a trailer that do not begin a valid member give one failed member with no
bytes. The optional header fields are skipped, and the header CRC16 is not
checked.

Drain, CRC and merger
~~~~~~~~~~~~~~~~~~~~~

The top sends DRAIN_GO to the lane of the oldest chunk in the table whose bytes
are resolved. That lane drains its bytes east on the drain bus, in order and at
up to 8 bytes per cycle, while it goes on decoding. When it has drained every
byte up to its stop it reports DRAINED, and only then does the top send
DRAIN_GO to the lane of the next chunk. Because the drain bus is a single
eastward pipeline and DRAIN_GO travels the ring after DRAINED, the next lane's
first beat always enters behind the last beat of the lane before it.

Each lane's CRC32 unit hashes the bytes that the lane drains, one segment for
each part of a member. A segment that starts a member begins with
0xFFFFFFFF, any other segment with 0, and no segment gets the final inversion.
The combiner at the east end folds the segments of a member in order by

``acc = (acc * x^(8*length) mod P) xor crc_segment``

and the member's CRC32 is the inverse of ``acc``. The sum of the segment lengths
modulo 2\ :sup:`32` is the member's length. The combiner compares both with the
trailer. The merger packs the bytes into 8-byte beats on ``m_axis_*`` and marks
each member's end with ``tlast``.

Register port
~~~~~~~~~~~~~

The register port runs on ``reg_clk``. It carries the settings (enable,
``CHUNK_MIN`` and ``BLOCK_SPLIT``), the status and five counters (members, bytes
out, failed members, abandoned candidates and input stall cycles). Every access
crosses to ``clk`` by a synchronized request and acknowledge with held data, and
the registers themselves are kept in the ``clk`` domain. The register map and
the handshake are given in the interface specification.

The core samples the held address, data and direction in every ``clk`` cycle in
which its synchronized request is high and it has not yet acknowledged. They
must keep the values issued with the request all that time, under any
``reg_rst_n``, because a field that changes there can reach the capture edge
with some bits old and some new. The proof ``register hold`` of ``make
mutant-proofs`` checks this on the port and the core together, with both
resets and the requester free and with at least three ``clk`` edges in every
``reg_clk`` period.

Store and modes
---------------

Each lane's store is four RM_IHPSG13_1P_2048x64 banks, 8,192 words of 64 bits.
The banks are interleaved by word and written with the bit mask for partial
writes, so any window of four tokens or eight bytes touches at most two banks.
Within a word, byte address *a* is byte *a* mod 8, and a token's low byte is at
the lower address.

.. list-table:: Store map of a lane
   :header-rows: 1
   :widths: 25 25 50

   * - Words
     - Region
     - Contents
   * - 0 to 6143
     - output
     - Byte addresses 0 to 49151, a ring of 48 KiB. Byte mode: output byte *p*
       at byte address *p* mod 49152. Token mode: token *i* at byte address
       2\ *i*, at most 24,576 tokens.
   * - 6144 to 8191
     - input
     - Stream word *w* at word 6144 + (*w* mod 2048).

The word address is 13 bits, the bank is address bits 1 and 0, and the row is
address bits 12 to 2.

.. list-table:: Token format
   :header-rows: 1
   :widths: 20 15 65

   * - Token
     - Bit 15
     - Bits 14 to 0
   * - Literal
     - 0
     - The byte in bits 7 to 0, bits 14 to 8 zero
   * - Pending
     - 1
     - The distance before the chunk start, less one

A lane that starts inside a member works in token mode. Its captured input, at
most 16 KiB, stays in the store until its start is confirmed, because a false
start hands that input back to the predecessor. The output region holds 24,576
tokens. When it is full the lane reports FULL and waits to be resolved.

A lane that starts at a member header, or that has been resolved, holds no
pending token and works in byte mode, eight bytes to a word. Its 32 KB window
then takes two thirds of the output ring, which leaves 16 KiB of undrained
output beside the input region. A confirmed lane in byte mode waits only for the
output port.

A byte slot is reused only when its byte has been drained and lies more than
32 KiB back. An input slot is reused only when its word has been consumed and
the chunk confirmed, or when the word has been handed back by a move.

Writes pass through a one-word assembly buffer, which may slip a cycle when the
write meets a read on the same bank. This keeps the copy engine at four tokens
per cycle in token mode. A copy whose distance is shorter than the write-to-read
turnaround of the store, slip included, would read a slot not yet written, so it
reads a history buffer in flops that holds the last 32 output bytes (tokens in
token mode). The history buffer is cleared at every new start and reloaded from
the store on RESUME.

The table store is one RM_IHPSG13_1P_512x16 per lane. It holds the sorted symbol
tables of both codes (at most 286 and 30 entries).

Decode loop
-----------

The decode loop (bit-window shift, canonical compare and pointer advance)
closes in one cycle, because the next code's position depends on the last
code's length. It never passes through an SRAM. Its tables are in flops: for
each code length, the limit code, the index offset and the count of literal
symbols. A literal is known from its index alone, so literals run at one per
cycle. For a length or distance code, the symbol, and with it the count of extra
bits, comes from the table SRAM in the next cycle. A match therefore takes about
four loop cycles, and the copy of its bytes, at four bytes per cycle, runs
behind the decoder through a small command FIFO.

Ring buses
----------

All traffic along the strip passes through the lanes, whose ring stops register
every bus at the lane's west side and at its east side. A bus therefore takes
two cycles per lane in each direction, and no top-level wire is longer than a
channel. The field widths and codes are those of ``infl_pkg``.

.. list-table:: Buses
   :header-rows: 1
   :widths: 20 12 40 28

   * - Bus
     - Direction
     - Carries
     - Flow control
   * - Broadcast (``bc``)
     - east
     - Stream words with their index and flags, dispatcher commands
     - ``bc_stall``, westward
   * - Drain (``dr``)
     - east
     - Resolved bytes, CRC segments, trailers
     - ``dr_stall``, westward
   * - Move east (``me``)
     - east
     - Resolver reads, writes and commands
     - none, lanes take every message
   * - Move west (``mw``)
     - west
     - Read data for the resolver
     - at most 8 reads outstanding per lane
   * - Event (``ev``)
     - west
     - Lane events
     - none, top takes every event

Flow control
~~~~~~~~~~~~

The two eastward data buses stop at their source. Each stall bit is registered
once per lane on its way west, and a ring stop never holds a beat. A lane raises
the broadcast stall when its own capture buffer is almost full, or passes on the
stall from its east side. The merger raises the drain stall. A receiver raises
its stall while fewer than 16 entries of its buffer are free. From the far end,
lane 3, the stall reaches the west end through four registers, and at most eight
beats are in the ring stops between, so at most 13 beats arrive after the stall
rises, dispatcher output register included.

The move-east bus has no stall because a lane accepts every message in the
cycle it arrives. Store accesses from this bus have priority over the lane's
own traffic on that bank. The resolver keeps at most 8 reads outstanding per
lane and has room for every response it has asked for, so the move-west bus
needs no stall either. The dispatcher and resolver take one event per cycle.
A lane puts its own events and responses on a westward bus only into empty
slots, and queues them meanwhile, so nothing is dropped.

Broadcast bus
~~~~~~~~~~~~~

.. list-table:: Broadcast bus fields (``bc_t``)
   :header-rows: 1
   :widths: 25 10 65

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 2
     - WORD, ASSIGN or END
   * - ``lane``
     - 2
     - The lane that takes it
   * - ``chunk``
     - 3
     - Chunk number modulo 8
   * - ``data``
     - 64
     - The word, or the command argument below
   * - ``keep``
     - 8
     - Valid bytes of the word, as ``s_axis_tkeep``
   * - ``index``
     - 29
     - Word index
   * - ``member_flags``
     - 8
     - Bit *b* set: a member header candidate starts at byte *b*
   * - ``block_valid``, ``block_bit``
     - 1, 6
     - The first block candidate in this word and its bit
   * - ``last``
     - 1
     - The word held ``s_axis_tlast``

ASSIGN carries ``{start_kind[1:0], start_pos[34:0]}`` in ``data``, with the
start kind MEMBER, BLOCK, CONTINUATION or FIRST. END carries
``{end_kind[1:0], end_pos[34:0]}``. For SPLIT, ``end_pos`` is the successor's
start. For CUT it is the first bit after the chunk, and for STREAM_END the first
bit after the last valid byte.

Drain bus
~~~~~~~~~

.. list-table:: Drain bus fields (``dr_t``)
   :header-rows: 1
   :widths: 25 10 65

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 2
     - DATA, SEGMENT or TRAILER
   * - ``count``
     - 4
     - DATA: 1 to 8 bytes, packed from bit 0
   * - ``data``
     - 64
     - Bytes, ``{length[31:0], crc_segment[31:0]}`` for SEGMENT, or
       ``{isize[31:0], crc[31:0]}`` as read from the stream for TRAILER
   * - ``member_end``
     - 1
     - SEGMENT: the member's last segment
   * - ``error``
     - 1
     - SEGMENT: the member ends here in error, and no TRAILER follows
   * - ``member_first``
     - 1
     - SEGMENT: the segment starts a member

DATA beats come in stream order. A SEGMENT follows each lane's part of a member,
and a TRAILER follows the last SEGMENT of a member that did not fail.

Move buses
~~~~~~~~~~

.. list-table:: Move-east fields (``me_t``) and move-west fields (``mw_t``)
   :header-rows: 1
   :widths: 25 10 65

   * - Field
     - Bits
     - Meaning
   * - ``me.lane``
     - 2
     - The lane addressed
   * - ``me.op``
     - 4
     - Operation, below
   * - ``me.tag``
     - 4
     - READ: returned with the response
   * - ``me.addr``
     - 13
     - Store word address
   * - ``me.data``, ``me.mask``
     - 64, 8
     - WRITE: the word and its byte write mask. HALT: the member's bytes before
       the start in ``data[15:0]``, saturated at 32768
   * - ``me.arg``
     - 35
     - Argument of a command
   * - ``mw.lane``, ``mw.tag``, ``mw.data``
     - 2, 4, 64
     - The responding lane, the READ's tag, the word read

.. list-table:: Move-east operations
   :header-rows: 1
   :widths: 20 80

   * - Operation
     - Effect in the lane
   * - READ
     - Read a word and return it on the move-west bus with the tag
   * - WRITE
     - Write the bytes that ``mask`` selects
   * - CONFIRM
     - The start at ``arg`` is true, and the lane is confirmed there and
       reports CONFIRMED. A lane that has left that start decodes it again
       first (see Resolver)
   * - HALT
     - The start at ``arg`` is true. Finish every copy in flight, empty the
       copy pipeline and the write assembly buffer, report HALTED and hold. A
       lane that has left that start, or whose distances reach further back
       than ``data[15:0]``, decodes it again in token mode, halted
   * - RESUME
     - Reload the history buffer from the last 32 resolved bytes and continue in
       byte mode. ``arg[15:0]`` is the new byte write position
   * - SET_STOP
     - The stop position becomes ``arg``. An ``arg`` of all ones clears the stop
   * - INPUT_MORE
     - The moved words up to index ``arg[28:0]`` are now in the input region.
       On the last move of a stream, ``data[35]`` is set and ``data[34:0]`` is
       the stream's end position
   * - DRAIN_GO
     - Start draining
   * - FREE
     - Drop everything, report FREED and become free

Event bus
~~~~~~~~~

Each event has ``lane`` (2 bits), ``code`` (4 bits) and ``arg`` (64 bits). An
argument that needs fewer bits is placed from bit 0, and the rest is zero.

.. list-table:: Events
   :header-rows: 1
   :widths: 18 42 40

   * - Code
     - Sent when
     - ``arg``
   * - START
     - The decoder begins at a start, the first or a later one
     - ``{kind[1:0], pos[34:0]}``
   * - CONTINUATION
     - No candidate is left, or the chunk is a continuation
     - none
   * - ABANDON
     - A start fails before confirmation
     - The failed start's position
   * - STOP
     - The decoder stops at its stop position at a member end or at the end of
       a block that is not final, or at a member end at the end of the stream
     - Bits 31 to 0: the position's low 32 bits. Bits 47 to 32: the output
       ring's byte write position. Bits 63 to 48: the member's bytes before the
       stop, saturated at 32768, or all ones at a member end. A block start
       counts them from its own start until HALT has given the bytes before it
   * - NEED_INPUT
     - After END, the decoder waits for a word beyond its captured input
     - The position it waits at
   * - PASSED
     - A block or member end beyond the stop position is seen
     - That end's position
   * - FULL
     - The token store is full
     - none
   * - ERROR
     - A decode error after confirmation, when the lane closes the member, and
       again if its search finds no member header before the stop
     - ``{code[3:0], pos[34:0]}`` of the error. Bit 39 is set in the first
       report, while the lane searches on, and clear in the second
   * - CONSUMED
     - Every 256 input words read
     - The last word index read
   * - DRAINED
     - Every byte up to the stop is drained, with its segment and trailer
     - none
   * - CAPTURE_STALL
     - The lane's own capture drops its stall
     - Cycles of that stall
   * - HALTED
     - After HALT, the copy pipeline and assembly buffer are empty
     - Bits 15 to 0: the tokens held. Bit 17: no member has ended since the
       lane's start
   * - FREED
     - After FREE, the lane is free
     - none
   * - CAPTURED
     - Once per chunk, when END has been taken and every captured word is
       written to the store. The resolver moves a lane's input only after it.
     - none
   * - CONFIRMED
     - The lane has taken CONFIRM, or has gone back to the start that CONFIRM
       names
     - The confirmed start's position

STOP sends only the low 32 bits of its position so that the ring position and
the byte count fit. The resolver knows the stop it set, and live positions lie
far closer together than 2\ :sup:`31` bits.

Throughput and timing budgets
-----------------------------

Sustained workload
~~~~~~~~~~~~~~~~~~

The sustained workload is the appliance's own format: a multi-member gzip stream
of log text in which each 32 KiB segment of the log is one member, compressed by
zlib at level 6. The testbench's workload run uses 8 such members of synthetic
log lines from a generator with a fixed seed. It offers input on every cycle,
holds ``m_axis_tready`` high, and measures throughput as the output bytes
divided by the cycles from the first input transfer to the last output
transfer, both included. It prints the result as
``FIGURE out_bytes_per_cycle N``, and the target is 4.0 or more.

The following figures are estimates from the plan, not from a run. Log text
compresses by about 5 to 6, so a member is about 6 KB of input, and 4.0 output
bytes per cycle needs about 0.75 input bytes per cycle. Members start at member
headers, so the stream moves at up to 8 bytes per cycle and the input does not
limit the output. One lane gives about 3 bytes per cycle on log text (literals
at one per cycle, matches at four bytes per cycle). Two lanes must therefore
decode at once, and the other two leave room for start-up and resolution. The
drain bus, the merger and the output port each carry 8 bytes per cycle.

A single large member is also measured, without a target, by the run
``test=large``, which prints ``FIGURE large_out_bytes_per_cycle N``. Its chunks
start at block candidates, its input is limited to ``SCAN_OFFSETS``/8 bytes per
cycle while a candidate is sought, and its speculation reaches no further than
the 24,576 tokens that a token-mode store holds.

Timing budgets
~~~~~~~~~~~~~~

The core clock period is 11.76 ns at the slow corner (1.08 V, 125 C), with 5%
derates on cells and nets. Uncertainty is 0.33 ns for setup and 0.05 ns for
hold, which leaves 11.43 ns per cycle for setup. Hold is also checked at the
fast corner.

.. list-table:: Budgets at the slow corner
   :header-rows: 1
   :widths: 40 15 45

   * - Path
     - Delay
     - Left of 11.43 ns
   * - 2048x64 clock to output (9.0 ns, 5% derate)
     - 9.45 ns
     - 1.98 ns for the wire, the capture register's setup and clock skew. The
       output goes straight to a register next to the pins and shares the cycle
       with nothing.
   * - 512x16 clock to output (6.3 ns, 5% derate)
     - 6.6 ns
     - 4.83 ns for logic and setup
   * - Decode loop, register to register
     - one cycle
     - The whole cycle. This is the planned critical path.
   * - Lane to lane hop, register to register
     - under 1 ns
     - Ample for setup. Hold needs care at the fast corner.
   * - ``s_axis_*`` port, 4.4 ns outside
     - 7.03 ns
     - For the wire to or from the port register
   * - ``m_axis_*`` port, 5.0 ns outside
     - 6.43 ns
     - For the wire to or from the port register
   * - ``reg_*`` port, 20 ns outside (50% of 40 ns)
     - 19.67 ns
     - For the wire and logic to or from the port register

The stream ports are registered next to their pins, with no logic between the
register and the pin, and ``m_axis_tready`` feeds a two-entry skid buffer. The
scanner, the CRC combiner and the resolver are pipelined as deeply as they need.
Long paths are fixed in the RTL before RTL freeze.

Sizes
~~~~~

.. list-table:: Main sizes
   :header-rows: 1
   :widths: 35 20 45

   * - Item
     - Size
     - Reason
   * - Output ring
     - 48 KiB
     - 32 KB window and 16 KiB of undrained output in byte mode
   * - Token store
     - 24,576 tokens
     - 48 KiB of 16-bit tokens
   * - Input region
     - 2,048 words
     - The longest chunk, 16 KiB
   * - ``CHUNK_MIN``, ``BLOCK_SPLIT``
     - 4 KiB, 12 KiB
     - Reset values. A workload member is about 6 KB, so each chunk is one member.
   * - Candidate list
     - 8 entries
     - One false block candidate per 140 bytes, retried in order until the
       lane is confirmed
   * - History buffer
     - 32 bytes
     - Write-to-read turnaround of the store, slip included
   * - Stall threshold
     - 16 free entries
     - The round trip from lane 3, as in Flow control

Protocol models
---------------

The chunk protocol (assign, capture, confirm, abandon, resolve, move, drain and
free) and the lane's store pipeline carry the ordering and replay rules of the
design. Each is model-checked in Murphi before its RTL is written, at the
smallest size at which requests collide. You run both with ``make model``, which
uses the ``rumur`` package, compiles its C with ``-O2 -mcx16`` and leaves idle
fields undefined. The models are not part of CI.

The chunk protocol model has three lanes and four chunks. It models the messages
between the dispatcher, the lanes, the resolver and the merger, and treats a
message that a state does not expect as an error. It includes the assignment of
the next free lane, chunk ends that wait for a free lane, continuations, false
starts, the window copy and the error path.

The store pipeline model follows one lane cycle by cycle with short distances
and two banks. It holds capture, the bit reader, the copy engine with its
history buffer and write slip, the drain and the resolver's accesses, with all
their tables and only the stalls and bypasses that this specification states.
It includes HALT before resolution and the history reload on RESUME.

Both models check the ownership of every store slot, the data, the output order
and freedom from deadlock. They also check that every confirmed lane holds
32 KB of history, scaled to the model's size, or all output of the member so
far. A model that runs longer than five minutes is cut down, and this section
then says what it leaves out. Each counterexample becomes a testbench case.

The frozen RTL's abandon is modelled too, at two lanes and two chunks, the
smallest size at which an abandon meets a CONFIRM or a HALT. Its two
counterexamples stay listed as expected misses, and their traces are kept in
``model/counterexamples/`` as ``make model`` generates them. The fixed
protocol of this specification (CONFIRM and HALT that name their start,
CONFIRMED, an error under HALT that waits for RESUME, and a stop that is
reported where the decoder ends) passes at that size and with three lanes and
three chunks. ``make model`` fails if a run of the fixed protocol gives a
counterexample, or if an expected miss gives none. The checks at the end of
every stream include that a failed member ends with its closing beat. The runs
of the fixed protocol leave out truncation, false and passed starts, cuts and a
lane's search for a later member header.

Model findings
~~~~~~~~~~~~~~

Each row below is a counterexample that a model gave, or, where marked, a case
found by reasoning while the model was written or found in simulation. The rule
beside it is part of this specification. The models' user guide (Protocol
models, Findings) gives each sequence step by step.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Case
     - Rule
     - Checked in the RTL
   * - A move-east command reaches a lane before its ASSIGN.
     - A lane answers every ASSIGN with START, and the resolver sends a lane no
       command before that START.
     - no
   * - A lane passes its successor's start before that chunk is assigned.
     - The chunk table holds every split from END on, and a chunk already passed
       is assigned as a continuation.
     - no
   * - SET_STOP crosses a CONTINUATION.
     - A lane without a live start ignores SET_STOP, and the resolver ignores
       decoder events of a start that it has dropped.
     - no
   * - The stop from END overwrites a newer SET_STOP.
     - A lane takes its stop from SET_STOP once one has come.
     - no
   * - SET_STOP arrives while the decoder waits exactly at the new stop.
     - The stop is also checked where the decoder waits for input.
     - no
   * - A stop moves after the lane has drained to it, and output leaves order.
     - A stop is final only when the successor there is confirmed. DRAINED
       names its stop, and a lane is freed only after its successor is
       confirmed.
     - no
   * - HALT crosses an ERROR and the failed lane is held for good.
     - An error does not cancel a resolution. An error met after HALT waits for
       RESUME, the lane is resolved and drained, and the member is then closed
       with ``tuser``.
     - no
   * - CONFIRM crosses an abandon at a truncation, and the bytes before it
       depend on timing.
     - An abandoning lane keeps its input. CONFIRM and HALT name their start,
       and a lane that has left that start decodes it again from its store, so
       the bytes before the error come out in either order.
     - no
   * - CONFIRM reaches a lane after it has abandoned the start that the
       resolver confirms, the lane is confirmed with no start, and the failed
       member gets no closing beat.
     - The resolver marks a member start confirmed only when the lane answers
       CONFIRMED, and the lane goes back to the named start first.
     - ``test=confirm_abandon`` (fails on the frozen RTL), model run
       ``chunk_confirm_named``
   * - HALT reaches a lane after it has abandoned the start, and the
       resolution confirms a lane with no start.
     - HALT names its start, and a lane that has left it decodes it again in
       token mode, halted, before it reports HALTED.
     - ``test=halt_abandon`` (fails on the frozen RTL), model run
       ``chunk_halt_named``
   * - One wait for input is reported twice and input is moved twice.
     - NEED_INPUT names the chunk that it waits for.
     - no
   * - (reasoning) A lane east of the previous drainer overtakes its last beats
       on the drain bus.
     - DRAIN_GO waits until the previous drainer's final SEGMENT has passed.
     - no
   * - (reasoning) Freeing the lanes of a failed member loses the next member's
       header in a freed chunk.
     - A lane that holds a member candidate after the failure restarts there as
       a confirmed start.
     - partly (a confirmed lane searches all of its input, a continuation moved
       into it included, but a successor that starts at a block candidate is
       still freed with its input)
   * - (reasoning) A lane confirmed after its start drops member headers past
       eight before its confirmation, and the good members after a failed one
       are lost.
     - A confirmed lane does not use the candidate list. It searches its input
       for the next member header after a failed member.
     - ``test=header_drop`` (fails on the frozen RTL)
   * - (simulation) A predecessor's decoder stops at a start that its successor
       has just abandoned, the stop moves before the copy engine passes the
       block or member end on, and the lane goes idle without a STOP.
     - The decoder's stop decision travels with the block or member end. A
       successor that has left the start where its predecessor stopped is
       pointed back there and decodes it again.
     - no
   * - (simulation) A lane on a false start passes its successor's start. The
       successor is dropped but decodes on and takes over the chunk after it,
       so the lane before it stops for good at the old end.
     - A reported position drops the successor's start only once its lane is
       confirmed, and a NEED_INPUT beyond that start counts as a pass. The
       resolver ignores the decoder reports of a dropped start.
     - no
   * - (simulation) A lane with no candidate left starts at the split in its
       own last word before END arrives, at its successor's start.
     - The old chunk's copy of a split word carries no candidate at or after
       the split.
     - no
   * - (reasoning) A lane's CONTINUATION is still on the event bus when the
       resolver confirms the start that the lane abandoned. The resolver
       marks the chunk a continuation again while the lane goes back to the
       start, and once the lane is confirmed its STOP and NEED_INPUT are
       ignored, so a lane whose search after the failure finds a later member
       header never stops or takes moved input.
     - The resolver ignores a CONTINUATION from a lane that it has named in
       CONFIRM or HALT. The chunk protocol model does this, and the RTL
       resolver does it since commit 5c0b0c8.
     - ``test=continuation_confirm`` (fails on the RTL before 5c0b0c8)
   * - (simulation) A member fails while a later lane still captures one of
       its chunks. The resolver frees that lane and names in its
       resynchronization the newest chunk that it still holds, which is older
       than the open one, so the dispatcher neither cuts the open chunk nor
       hunts for the next member header, and the members after it are lost.
     - A resynchronization names the newest chunk assigned, and the resolver
       takes an ASSIGN that crosses it as a held chunk (Errors).
     - ``test=large_error``
   * - Round-robin assignment deadlocks on a long member without block starts.
     - The next free lane is assigned.
     - ``test=stored_long``
   * - RESUME without a history reload copies pending tokens into bytes.
     - HALT empties the copy pipeline and RESUME reloads the history buffer.
     - ``test=resolve_short``
   * - HALT with a store read in flight hangs the lane.
     - The read in flight completes its token after HALT.
     - no
   * - A history buffer of two positions suffices at the model's scale.
     - None. The RTL keeps 32 positions, because it copies four tokens a cycle.
     - not applicable

The rows marked no are open. Each becomes a testbench case where the top-level
ports can provoke it, and otherwise a lane-level assertion.

Verification
------------

The testbench ``tb/infl_tb.sv`` checks every output beat against the expected
output of its case, and the counters against the beats it has seen. The twelve
runs in ``design.json`` are the bench of sign-off at both levels, and each of
them counts for the bench, coverage and mutants checks, at a release too. The
lane's configuration runs the same twelve through the top, but its run
``test=resolve_short,stop_in_successor,drop_at_cut`` leaves out the three tests of a stop
at a continuation cut at 16 KiB, because the top's resolver sets that stop. A
run names one test or several, separated by commas
(``+test=errors,header_drop``). Each test
after the first starts from a power-up with the bench's state cleared and with
the seed of its own name, so it runs as it would alone. The tests added after
the freeze, for the error path and for mutants that survived the first twelve
runs, are placed in the run of their subject:

.. list-table:: Runs of the bench
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Tests added after the freeze
   * - ``test=workload``
     - none, so that the run gives the throughput figure alone
   * - ``test=large,halt_abandon,continuation_confirm``
     - the HALT and CONTINUATION races, which need block candidates and
       continuation chunks
   * - ``test=blocks,code_length_stall,trailing_garbage,distance_codes``
     - dynamic headers read one word at a time, bytes after a trailer that
       begin no member header, and blocks with 31 or 32 distance codes
   * - ``test=false_candidates,false_headers_five,confirm_abandon,confirm_abandon_wrap,distance_before_member,resume_first_literal``
     - abandoned starts, the CONFIRM races in lanes 0 and 1 and across the
       ring's wrap, a copy from before a member's first byte in a chunk that
       starts at a block, and a member's first literal in the RESUME cycle
   * - ``test=errors,header_drop,large_error,stream_after_failure,false_header_in_failure,header_at_error,distance_error_header``
     - failed members behind a full candidate list and in a member still being
       cut, a new stream behind a stream whose last member fails in lane 3,
       a false member header inside a failed member, and a member header that
       starts at the error position, also right after a distance that reaches
       before its member's first byte
   * - ``test=registers,status_end,reg_held,stop_after_start``
     - STATUS at stream ends, a held ``reg_req``, and a lane that stops at
       the end of the next chunk before its last word has been moved
   * - ``test=stored_long,keep_partial,stream_end_member,block_end_cut,trailer_candidate,block_start_slow``
     - stored members with cleared ``tkeep`` bits, member and block ends at
       the end of a stream, a block candidate at a trailer, and a stop at a
       block end where the lane already waits
   * - ``test=resolve_short,stop_in_successor,continuation_block_end,continuation_member_header,continuation_search,resync_at_drop,drop_at_cut``
     - a lane stopped at a member header whose member the next lane then
       abandons, a block end, a member header and a search at the end of
       a continuation cut at 16 KiB, a split that the dispatcher drops, and
       a dropped continuation whose first word holds a member header
   * - ``test=backpressure``, ``test=reset_core``, ``test=reset_reg``,
       ``test=reset_min``
     - none

``test=errors`` ends with the case of ``large_error_end``, so that test is not
named in a run. You run one test on its own with the bench binary that
sign-off builds and ``+test=NAME``.

Bench plan
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 53 25

   * - Test
     - What it provokes from the ports
     - Result
   * - ``test=header_drop``
     - Lane 1 is confirmed after its start with thirteen member headers in its
       chunk, and the member at the ninth fails. Every member after it must
       decode exactly.
     - Fails on the frozen RTL (output beat 19,661 holds member 15's bytes,
       members 11 to 14 are lost). Passes on the RTL after the freeze, 17
       members in 48,163 cycles.
   * - ``test=confirm_abandon``
     - Lane 0 decodes one member that ends in twenty copies of 258 bytes. Lane
       1 starts at the next member header, whose first block has the reserved
       type. The bench holds back the input beat with that block and sweeps
       its delay: a search finds the delay at which lane 1 turns from
       abandoning its start (``ABANDONED`` is 1) to failing after its
       confirmation, and every delay from 8 below the turn to 8 above it is
       run. Each stream must close the failed member with ``tuser`` and then
       decode the next member.
     - Fails on the frozen RTL (no transfer for 60,000 cycles at a delay of
       3,072 cycles, after lane 0 closed its member). Passes on the RTL after
       the freeze, turn between 3,157 and 3,158 cycles, 32 streams.
   * - ``test=halt_abandon``
     - As ``test=confirm_abandon``, but lane 1 starts at the member's second
       block, the only block candidate past ``BLOCK_SPLIT``, whose codes are
       over-subscribed. The held beat ends that block's code lengths.
     - Fails on the frozen RTL (no transfer for 60,000 cycles at a delay of
       2,560 cycles). Passes on the RTL after the freeze, turn between 3,000
       and 3,001 cycles, 32 streams.
   * - ``test=large_error``
     - With ``CHUNK_MIN`` and ``BLOCK_SPLIT`` at 1 KiB, a member of 48 KiB
       fails 1,057 bytes in while a later lane still captures one of its
       chunks, and two members that decode follow in the same stream. Both
       must decode exactly after the failed member's closing beat.
     - Fails on the RTL of 5c0b0c8 (no transfer for 60,000 cycles, 382 of
       3,692 output beats). Passes on the RTL of the resynchronization fix,
       3,692 beats in 18,256 cycles.
   * - ``test=large_error_end``
     - As ``test=large_error``, with the failed member alone in its stream and
       the two good members in the next stream.
     - Passes on the RTL of 5c0b0c8 and of the resynchronization fix.
   * - ``test=continuation_confirm``
     - As ``test=confirm_abandon``, but the extra field of lane 1's member
       header ends with the bytes of a false member header at the start of the
       held beat, and the next member's header follows three bytes after the
       failed block in the same beat. A lane lists only the first member
       header of a word, so after abandoning its start and the false header
       lane 1 holds no candidate and reports CONTINUATION. Chunk 2 starts at
       the member after the next one. The delay search finds the turn from
       two abandoned starts to fewer. The failed member must close with ``tuser``
       and both members after it must decode exactly, the second only if
       lane 1 reports its STOP.
     - Fails on the RTL before commit 5c0b0c8 (no transfer for 60,000 cycles
       at a delay of 3,026 cycles, after the member that the search found, so
       the last member never comes out).
       Passes on the RTL of 5c0b0c8, turn between 3,027 and 3,028 cycles, 32
       streams.
   * - ``test=confirm_abandon_wrap``
     - As ``test=confirm_abandon``, after three short streams, so that the
       member that ends in long copies falls to lane 3 and the failed start
       to lane 0, across the wrap of the ring.
     - Passes, turn between 3,176 and 3,177 cycles. Hangs when lane 0 does
       not answer a CONFIRM that names a start it has left.
   * - ``test=false_headers_five``
     - Each of five chunks starts at a false member header and lists four
       more ahead of the real one, which is then the fifth entry of the
       candidate list. ABANDONED must read 25.
     - Passes. Reads 30 when an entry of the list is not moved up on a
       retry.
   * - ``test=code_length_stall``
     - With ``CHUNK_MIN`` at 1 KiB, four members of dynamic blocks, one to a
       lane, with one input word every 200 cycles, so that each lane waits for
       every word of a dynamic header. Some of the waits fall between a repeat
       code of the code length code and its extra bits.
     - Passes, 458 output beats in 113,356 cycles. Fails when lane 3 forgets
       the repeat code it has read while it waits.
   * - ``test=status_end``
     - Short streams, one chunk each in lanes 0 to 3 in turn, end one after
       another while STATUS is read back to back with ``reg_req`` kept high.
       Most end in an empty member (alone, after text, after another empty
       member, or in the next chunk after 1,100 bytes of text), some in a
       member that fails with no byte, some in text. The output is ready
       always, at random, or held from the first input beat until 250 cycles
       after the last. With the output held the stream is offered at every
       delay from 0 to 31 cycles after the reads start, so the reads sample
       every cycle around the moment at which the last lane lets go. Bit 0 must
       not read 0 while a beat of the stream is still to come.
     - Passes, 456 streams, 6,868 reads, 780 of them acknowledged in the 40
       cycles before a stream's last beat. Fails when the output side reaches
       bit 0 five cycles later than in the RTL (a gap of two cycles), and when
       it is left out.
   * - ``test=keep_partial``
     - Beats without ``tlast`` with some ``tkeep`` bits clear over nonzero
       data: three bytes of a stored block, with a trailer of the original
       text and with one of the zeros, and the flag byte of a member header
       (0xE0 under a clear bit) after a good member and after a failed one.
     - Passes, 8 members, 2 failed (the original trailer and the failed
       member). The header with the cleared flag byte decodes in both cases.
       Fails when the cleared bytes keep their data. Whether a chunk starts
       at such a header is not visible at the ports and is not checked.
   * - ``test=reg_held``
     - With input disabled and a beat offered, so that STALLS counts every
       cycle, CTRL is written with the clear bit and ``reg_req`` is kept high
       for 0 to 6 ``reg_clk`` edges past the one at which ``reg_ack`` is seen,
       four times each. The run counts the acknowledges and reads STALLS.
     - Passes. Held 2 edges or fewer, the write is made once. Held 3 edges or
       more, it is made twice (the port sampled ``reg_req`` again at the 3rd
       edge in every try), and STALLS counts from the second clear. Fails when
       the port waits for ``reg_req`` to fall before the next access.
   * - ``test=stream_after_failure``
     - With ``CHUNK_MIN`` and ``BLOCK_SPLIT`` at 1 KiB, three streams of one
       member take lanes 0 to 2, a stream whose member is cut in its trailer
       or has block type 3 takes lane 3, and a last stream of one or two
       members follows. The failed member must come out, then every member of
       the last stream.
     - Fails on the RTL of d266e40 (no transfer for 60,000 cycles, the last
       stream's member is lost). Passes on the RTL of f4726ce.
   * - ``test=distance_before_member``
     - The case ``distance_before_member`` with ``BLOCK_SPLIT`` at 8 KiB, where
       a chunk starts at the member's dynamic block, and at 16,376, where the
       member lies in one chunk. The member must fail at the copy with the
       12,050 bytes before it.
     - Fails on the RTL of d266e40 (output beat 6,506, the member runs on past
       the copy). Passes on the RTL of f4726ce.
   * - ``test=resume_first_literal``
     - The case ``resume_first_literal`` with the second member's extra field
       at every length from 53 to 101 bytes, each after a reset. Every member
       must decode.
     - Fails on the RTL of d266e40 at 77 bytes (output beat 163, the member
       comes out from its second byte). Passes on the RTL of f4726ce.
   * - ``test=false_header_in_failure``
     - The case ``false_header_in_failure``: a false member header inside a
       failed member starts a chunk, and a good member follows in a chunk of
       its own and then inside the false header's chunk. Only the failed
       member and the good members may come out.
     - Fails on the RTL of d266e40 (output beat 144, bytes decoded from the
       false header come out). Passes on the RTL of f4726ce.
   * - ``test=stop_in_successor``
     - With ``CHUNK_MIN`` at 1 KiB and ``BLOCK_SPLIT`` at 2 KiB, lanes 1 and 2
       start at false block candidates and restart at member headers. Lane 1
       decodes member 2 to its end, where lane 2 has restarted at member 3,
       and stops there while lane 0 is still decoding. Lane 2, not yet
       confirmed, then abandons member 3 at a distance that reaches before the
       member's first byte and reports its chunk as a continuation. Member 3
       must fail with the bytes before its error, and the three members after
       it must decode.
     - Fails on the RTL of commit d266e40 (no transfer for 60,000 cycles after
       2,777 of 3,754 output beats: lane 2 is freed while lane 1 stays stopped
       at member 3). Passes on the RTL of f4726ce.
   * - ``test=stop_after_start``
     - With ``CHUNK_MIN`` and ``BLOCK_SPLIT`` at 1 KiB, chunk 1 starts at a
       false block candidate in member 0 and ends at member 1's header, 257
       words after the word of its start, at byte 0 of a word. Lane 0 decodes
       member 0 through the input moved from chunk 1 and stops at member 1
       after the first batch of 256 words, while the header's word is still to
       be moved. The three members must come out as they are.
     - Fails on the RTL of commit d266e40 (output beat 385 is a failed member
       with no bytes in place of member 1's first beat: lane 1 is pointed back
       2\ :sup:`32` bits before lane 0's stop and confirmed there). Passes on the RTL of f4726ce.

   * - ``test=trailing_garbage``
     - In 56 streams, a member of about 300 bytes is followed by ``00``,
       ``00 00``, ``00 00 00``, ``1F 8B 09``, ``1F 8B 08 20``, ``1F`` or
       ``1F 8B``, each string at every byte of a word, and at the very next
       byte by members of 200 and 100 bytes. Each string must come out as one
       failed member with no bytes, and both members after it must decode.
     - Fails on the RTL of d266e40 (output beat 39, the second member is
       lost and the third comes in its place). Passes on the RTL of f4726ce.
   * - ``test=distance_codes``
     - Between good members, a member of one dynamic block that declares
       HDIST 30 (31 distance codes of 4, 5 and 6 bits) or HDIST 31 (32 codes
       of 5 bits) and 286 literal/length codes, with 100 literals, a copy of
       3 bytes at distance 1 and the end-of-block code. It runs in the first
       chunk of a stream, and with ``CHUNK_MIN`` at 1 KiB at a member header
       that starts a chunk of its own. The member must decode to its 103 bytes.
     - Fails on the RTL of d266e40 (output beat 5, the member fails with no
       bytes). Passes on the RTL of f4726ce.
   * - ``test=stream_end_member``
     - With ``CHUNK_MIN`` and ``BLOCK_SPLIT`` at 1 KiB: the case
       ``late_candidate``. Then, with a beat every 100 cycles, three streams
       of two stored members of random bytes and a dynamic member of text,
       whose header starts a word and the stream's last chunk. Then two
       members whose last chunk starts at a true final block, which its lane
       decodes to the stream's end long before the lane before it arrives.
       Every member must decode, with no failed member after it.
     - Fails on the RTL of d266e40 in the streams with slow input (a failed
       member with no bytes after the first stream's members). The case
       ``late_candidate`` and the members with a last chunk at a final block
       pass on that RTL. Passes on the RTL of f4726ce.
   * - ``test=block_end_cut``
     - Streams that end exactly at the end of a non-final block (stored with
       100 bytes, fixed, and dynamic) inside a member, each followed by a
       stream of one good member. Then such a stream with no stream behind
       it, after which STATUS must read idle.
     - Fails on the RTL of d266e40 (output beat 12, the cut member goes on
       with the next member's bytes and has no ``tlast`` of its own). Passes on the RTL of f4726ce.
   * - ``test=trailer_candidate``
     - With ``CHUNK_MIN`` and ``BLOCK_SPLIT`` at 1 KiB, the case
       ``trailer_candidate`` at full rate and then with a beat every 100
       cycles. Every member must decode.
     - Passes at full rate and fails with the slow input on the RTL of
       d266e40 (output beat 126, the member before the candidate ends with
       every byte right and ``tuser`` set). Passes on the RTL of f4726ce.
   * - ``test=block_start_slow``
     - With ``CHUNK_MIN`` and ``BLOCK_SPLIT`` at 1 KiB and a beat every 100
       cycles, three members of a dynamic block, a stored block that ends at
       byte 1,024, 1,032, 1,040 or 1,048, and a final dynamic block, which
       starts the member's last chunk. The lane before it decodes to the stored
       block's end and waits there for the next word before the chunk's end
       arrives. With the output held, STATUS must show both lanes of the
       member holding their chunks 3,000 cycles after the last input beat.
       Every member must then decode.
     - Passes on the RTL of f4726ce, 485 output beats in 58,245 cycles.
       Fails when that lane misses the stop, passes the start and decodes the
       next chunk itself from the moved input (STATUS shows only its own lane).
   * - ``test=continuation_block_end``
     - With ``CHUNK_MIN`` and ``BLOCK_SPLIT`` at 16,376, a member of two
       stored blocks of zero bytes whose first, non-final block ends at byte
       32,768, where chunk 1, a continuation, is cut, then a text member in
       the same stream and a stream of one text member. The same with the
       block end at byte 49,152 and one beat every 2 to 9 cycles, and at byte
       32,768 with both settings at 1 KiB and a final block long enough that
       the text member starts a chunk of its own. Every member must decode
       whole, with its own closing beat.
     - Fails on the RTL of e528c05 (output beat 4,094: the first block's zero
       bytes are followed at once by text). Copies of the test that load one
       stream each fail there too: the block end at byte 49,152 at output
       beat 6,142, and the one with the 1 KiB settings with no transfer for
       60,000 cycles after 4,094 output beats. Passes on the RTL of 5f15a11,
       14,868 output beats in 196,691 cycles.
   * - ``test=continuation_member_header``
     - With both settings at 16,376, a stored member of zero bytes whose
       trailer ends at byte 32,767, so that the next member's header starts
       the continuation after the second cut, then a stream of one member.
       Every member must decode.
     - Fails on the RTL of e528c05 (output beat 4,094, the first beat of the
       member at byte 32,768, differs). Passes on the RTL of 5f15a11, 4,370
       output beats in 41,102 cycles.
   * - ``test=continuation_search``
     - With both settings at 16,376, a good member, then a member whose
       non-final stored block of 100 zero bytes is followed by a block of type
       3 and zero bytes up to byte 39,456, two good members in chunk 2, a
       continuation, and a stream of one member. The failed member must close
       with its 100 bytes, and every good member must decode.
     - Fails on the RTL of e528c05 (output beat 76, the first beat of the
       member at byte 39,457, differs). Passes on the RTL of 5f15a11, 489
       output beats in 53,404 cycles.
   * - ``test=header_at_error``
     - With the default settings, streams of a stored text member, a member
       that fails at a position that is the first bit of a byte, and two text
       members, the first of which starts at that byte. The failure is a
       stored block whose NLEN has one bit flipped, or a block of type 3 in
       the last three bits of a byte after a fixed block, each with the
       member header at every byte of a word. The failed member must close
       with the bytes before its error, and both members after it must
       decode.
     - Fails on the RTL of e528c05 (output beat 10, the first beat of the
       member at the error position, differs). A copy of the test with the
       block of type 3 alone fails at its first stream in the same way. Passes
       on the RTL of 5f15a11, 64 members (16 failed) in 11,583 cycles.
   * - ``test=distance_error_header``
     - With both settings at 16,376, streams of a text member, a member whose
       fixed block fails at a match with distance code 29 beyond every byte
       decoded, and two text members, the first of which starts at the byte
       after the distance's extra bits. The failing block holds three or four
       9-bit literals and 0 to 60 literals ``a`` to ``z``, so that the extra
       bits end on the last bit of a byte. Then the same with a non-final
       stored block of ``CHUNK_MIN`` + 100 or more zero bytes ahead of the
       fixed block and ``CHUNK_MIN`` at 1,024 to 4,096, so that a MEMBER chunk
       starts at that header. Each runs with the member header at every byte
       of a word. The failed member must close with its bytes before the
       match, and both members after it must decode.
     - Fails on the RTL of 476d775 (output beat 16, the first beat of the
       member after the distance, differs). A copy of the test with the
       stored zero bytes alone fails at its first stream in the same way
       (output beat 427). Passes on the RTL of 3df444d, 64 members (16
       failed) in 38,422 cycles.
   * - ``test=resync_at_drop``
     - Three stored members fill three lanes while the output is held, and
       the member in the fourth lane fails at its second stored block. A
       dynamic block header in its data ends its chunk past ``BLOCK_SPLIT``
       at a block candidate while no lane is free, so the resynchronization
       finds that split untaken and the dispatcher drops it. Three failure
       points. Every member after the failed one must decode.
     - Passes on the RTL of 3df444d and with top mutant 3 (below) alike,
       with the same member ends. Reaches the dispatcher's drop, which none
       of the other tests does.
   * - ``test=drop_at_cut``
     - With both settings at 16,376, lanes 0 and 1 hold a stream each while
       the output is held. The third stream's member fails at its first
       block, and a dynamic block header at byte 16,376 starts chunk 3 in
       lane 3, which decodes zero bytes to the cut at byte 32,760 with no
       lane free. The dispatcher drops the cut. The next member starts at
       byte 32,768, then at byte 32,760, the first byte after the cut, then
       at byte 32,767, its first word's last byte, and each must decode, and
       so must the one after it.
     - Fails on the RTL of 17bcd3c with the member at byte 32,760 (MEMBERS
       one short) and passes with the member at byte 32,768. Passes on the
       RTL that hunts in the continuation's first word, all three cases in
       124,973 cycles.

The figures in the Result column come from each test run alone. Within its
run of ``design.json`` a test starts at another phase of ``reg_clk``, so its
counts can differ a little (``test=status_end`` makes 6,872 reads there), and
every test passes there too.

The ports show the turn, but not the alignment of the model's
counterexamples, in which the ABANDON of lane 1 is still on the event bus when
the resolver takes lane 0's STOP and sends CONFIRM or HALT. The bench cannot
see either bus, so it cannot tell which of the runs around the turn meet that
alignment. The runs show that no delay near the turn leaves a failed member
without its closing beat, and the model runs ``chunk_confirm_named`` and
``chunk_halt_named`` cover the alignment itself. The figures of these two runs
and of ``test=header_drop`` are from sign-off's bench binary, run in a scratch
checkout with these runs in place of the twelve, on commit 3b0e141 for the
frozen RTL and on the merge of the fixed RTL.

``test=continuation_confirm`` does reach its crossing from the ports, because
the RTL before commit 5c0b0c8 hangs in one of its runs and differs from the RTL
of 5c0b0c8 only in the resolver's handling of CONTINUATION. The bench still
cannot tell which runs meet it. Two alignments are left. A CONTINUATION that
reaches the resolver in the very cycle in which it decides on CONFIRM or HALT
is entered in the chunk table first, and no run is known to meet that cycle.
The chunk protocol model has no cycles, so it has no such case either, and
this alignment is covered by neither. The crossing with HALT, where lane 1
starts at a block candidate, has no bench run. The model run
``chunk_halt_named`` covers that crossing, but not a search that then finds a
later member header. The figures of ``test=continuation_confirm`` are from a
Verilator build of the bench with sign-off's Verilator options, with the RTL of
commit 226af03 in a scratch checkout and with the RTL of commit 7a934b5. It
was not run on the frozen RTL.

Mutant survivors
~~~~~~~~~~~~~~~~

Sign-off's mutants check draws its mutants from the RTL, so a number names the
same mutant only while the RTL stays as it is. The table lists the survivors of
the top's check on the RTL of run "Closure 6", and the lane's control survivor
92, with the answer to each, as the check found them with the first twelve
runs alone. Each test named there fails with its mutant applied by hand to a
scratch copy of the RTL, and passes on the RTL. Now that those tests are in the
twelve runs, the check itself catches top 7, top 104 and lane 92 (function
runs of both levels at commit 46cbb95). The proofs are run by ``make
mutant-proofs``, and each kind of proof has a control that must come out
different.

.. list-table:: Survivors and their answers
   :header-rows: 1
   :widths: 10 45 45

   * - Mutant
     - Change
     - Answer
   * - top 3 (run "Mend 3")
     - The dispatcher keeps ``kill_pending`` set when it drops a split
     - Argued equivalent at the ports up to one cycle (below)
   * - top 4
     - Lane 2's copy engine reports idle without looking at its three
       pipeline stages
     - Argued unobservable (below)
   * - top 6
     - An item of the resolve engine marks every active slot, not only those
       before the second new predecessor word
     - Argued equivalent (below)
   * - top 7
     - Lane 0's ``answer_pending`` stuck at 0
     - ``test=confirm_abandon_wrap`` hangs
   * - top 92
     - The dispatcher's ``kill_here`` without its chunk compare
     - Proved equivalent (``top 92``)
   * - top 93
     - Lane 1's ``decoder_activity`` stuck at 1, so that the decoder's clock
       gate stays open
     - Proved equal to the lane with the gate held open by its test pin
       (``top 93``), which survivor 14 proves equal to the lane
   * - top 94
     - The dispatcher loads ``assign_pos`` in every cycle except the one that
       sends ASSIGN
     - Argued unobservable (below)
   * - top 102
     - The dispatcher's ``bc`` has no reset
     - Proved equal wherever ``bc_valid`` is high (``top 102``). Every lane
       takes the beat only with ``bc_valid``
   * - top 104
     - Lane 3 loads ``code_index_q`` in every cycle of the code lengths, not
       only when it reads a code
     - ``test=code_length_stall`` fails its output check
   * - top 105
     - Lane 0's ``fixed_q`` set at a restart
     - Proved equivalent (``top 105``)
   * - lane 92
     - Entry 3 of the candidate list is not moved up on a retry
     - ``test=false_headers_five``, ABANDONED reads 30

The dispatcher proofs compare two dispatchers on the same free inputs, with the
resynchronization from a model of the resolver's rules: it is sent only after a
chunk has been assigned, because a member fails only in a lane that holds one,
never in a cycle with an ASSIGN, and it names the newest chunk assigned. Under
these rules the dispatcher never holds the kill of a chunk other than its own
while it assigns, which is the only step in which the compare of mutant 92 is
read. With the resynchronization and its chunk left free, the comparison of
mutant 92 fails at step 3.

Mutant 94 changes the position that the resolver enters for a new chunk only
when the dispatcher goes from a decision straight to an ASSIGN. It does so only
for a FIRST chunk, after ``s_axis_tlast`` or a hunt for a member header,
because every other ASSIGN follows an END or CUT step, in which ``assign_pos``
is loaded. The ASSIGN on the broadcast bus carries the right position. A FIRST
entry is confirmed at once, so its start serves none of CONFIRM, HALT, the pass
test or the start correction, which all need an unconfirmed entry, and the
lane's START event, which every ASSIGN draws, writes the start again. The first
word serves only an unconfirmed entry, and the highest input word is raised to
the chunk's last word at END, before any move into the lane. Before START
arrives, the start could reach the predecessor only as its stop. After
``s_axis_tlast`` the predecessor stops at its stream end instead, and after a
hunt the predecessor is the lane whose member has failed for good, which no
longer reads its stop. No port shows the difference.

Mutant 4 lets lane 2 report HALTED while its copy pipeline still holds up to
three beats. HALT has already stopped new beats, and the positions that HALTED
reports are the same. The beats left reach the store within a few cycles,
because the pipeline has three stages and its store accesses wait only behind
the lane's own capture writes and input reads, at most one of each a cycle. The
first access of the resolution comes much later, because the event, then
CONFIRM and then the resolver's first read each cross two registers in every
lane up to lane 2. The late beats therefore land before the resolver reads
them, and the output is the same. A monitor in a scratch copy of the bench
measured both. In ``test=halt_abandon`` the pipeline was still busy at five
halts, all in lane 1, and emptied at most 3 cycles after the mutant's early
HALTED, and in ``test=resolve_short`` the first access reached lane 2 no
sooner than 17 cycles after HALTED.

Mutant 6 changes only the mask of an item that ends where a second new
predecessor word is needed, which then also marks the slots from that word on.
Those slots take bytes from the wrong word into the packing register, but the
next items of the same group mark them again with the right bytes, and a word
is written only after the last item of its group, with the same mask. The
words written, their masks and every other output are therefore the same. The
change is exercised: in ``test=resolve_short`` 4,237 items end at a second new
word and leave 7,403 active slots to the next item, and every run passes with
the mutant.

Mutant 3 of run "Mend 3" keeps ``kill_pending`` set where the dispatcher drops a
block or continuation split in the killed chunk. The drop leaves no chunk open,
so the next decision with a word waiting only clears the kill, one cycle in
which ``s_axis_tready`` stays low, and the hunt then runs as without the
mutant. A resynchronization in the cycle of the drop is kept by the mutant and
lost without it. It cannot arrive then, because the resolver sends one only
from a failed member, at least five cycles after the last, and a second one
names either a chunk that an ASSIGN has already moved past or a FIRST chunk
after the drop. It would name the chunk being dropped in any case. No test
reached the drop until ``test=resync_at_drop``, which passes with the mutant
and without it with the same member ends. The one cycle is absorbed there,
because the next ASSIGN waits for a free lane, and no port rule fixes the
hunt's cycle count.

The arguments for mutants 3, 4, 6 and 94 rest on reading the RTL. A proof of 94
or 4 would need the dispatcher or the copy engine together with the resolver
and the ring. A proof of 6 on the resolve engine alone fails with free inputs,
because it then restarts a busy engine and answers reads that were never sent.
With the resolver's rules on those inputs (one job at a time, and answers only
to reads sent), ``abc pdr`` had not decided it after 10 minutes, so it is not
part of ``make mutant-proofs``.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

``clk`` drives the lanes and all of the top level except the register port, and
``reg_clk`` drives the register port. The two are asynchronous. The only
crossings are the register port's request and acknowledge, with held data, and
the reset synchronizers, all through ``infl_sync``.

Each unit that idles has one clock gate on ``clk``: the scanner, the resolver,
and each lane's decoder and copy engine. Every gate is an ``infl_clock_gate``.
Inside a lane the clock enters on the south edge. The banks are clocked earlier
than the registers that capture their read data, which adds to the 1.98 ns that
the read leaves. The tree builder delays each bank down a chain of buffers until
it arrives with the registers, and the flow then hangs the bank from that chain
0.25 ns higher, by the estimate after the tree. After routing the banks lead their
capture registers by 147 to 277 ps at the slow corner and 82 to 131 ps at the
fast one (run "Lane 6", own clock tree check). On that run's extraction at the
slow corner the worst read path has 0.99 ns of setup slack (0.58 ns on run
"Lane 5"), and the banks' inputs keep at least 1.45 ns (address) and 2.85 ns
(write data).

In the top, ``clk`` runs from its pin on the south edge through a spine of
``sg13g2_buf_16`` repeaters, at most 550 um apart, along the corridor. The spine
splits in the middle of the lane row and again between each pair of lanes, so
every lane's clock pin is the same wire length and the same number of repeaters
from the pin. Each lane then adds its own tree, which its Liberty view gives as
its clock tree path (2.06 ns at the slow corner, the mean of early and late).
The west region's tree hangs from a line of the same repeaters and the same
length as a lane's, run out along the corridor and back, so that its latency
follows the lanes' at both corners. The east region's tree hangs from the spine
beyond the east split, in the middle of the region. A region whose registers
would arrive before the lanes' registers gets delay buffers at its root. The
west region talks to lane 0 and the east region to lane 3 in one cycle each way,
so the regions' registers must arrive with the lanes' own.

Resets
~~~~~~

``rst_n`` is asserted asynchronously and clears every ``clk`` register of the top
and the lanes at once. Its release passes a two-stage synchronizer in the top
and then a two-stage registered pipeline to every unit and lane. ``reg_rst_n``
resets only the ``reg_clk`` side of the register port, through a two-stage
synchronizer. SRAM contents are not cleared, and no SRAM word is read before it
is written. The minimum length of each reset, the cycles after release before
each port accepts a transfer, and what a reset of one domain alone does are
given in the interface specification.

Test
~~~~

The design has full scan with mux-D registers in 11 chains. Chains 0 to 7 run
through the lanes, two in each lane (lane *k* holds chains 2\ *k* and
2\ *k* + 1). Chains 8 and 9 hold the top's ``clk`` registers and chain 10 its
``reg_clk`` registers. Each chain stays in one clock domain and is stitched by
location, so no lockup latch is needed, and no chain ends on the first stage of
a synchronizer. The SRAMs are not on the chains, their BIST inputs are tied
inactive and ``A_DLY`` is tied to 1.

In ``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks run at
40 ns. ``test_mode`` forces every clock gate open and holds every reset that
the reset pipeline distributes inactive. The pipeline's own stages, which are
on the chains, still follow the reset pins, and so does ``s_axis_tready``,
which waits for them, so both reset pins must be high while the chains shift. ``scan_en`` selects
the scan input of every scan register. Capture cycles use the ``func`` paths
with the gates open, at the shift rate. In ``func`` mode both pins are low.

Partitions and floorplan
------------------------

The outline estimates below rest on the planned cell counts, 20.5 um\ :sup:`2`
per cell and 52% utilization. Utilization means standard-cell area over the
core less macros and their halos. The top outline is fixed at RTL freeze from
the measured cell area and the halos actually used.

Lane partition
~~~~~~~~~~~~~~

The four 2048x64 banks form two rows across the lane, two banks to a row. The
north row is R0 with its pins facing south, and the south row is MX with its
pins facing north. The logic band runs between the rows across the whole lane,
with the 512x16 in the band next to the decoder. A column of rows beside the
banks on the west and east edges joins the band (see Outline at closure). The
ring ports lie on the
lane's west and east edges at band height, on Metal3 and Metal5, so lane *k*'s
east outputs meet lane *k* + 1's west inputs straight across the channel. The
clock, reset, scan and test pins lie on the south edge, on Metal2 and Metal4.

.. list-table:: Lane outline estimate
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Cells, standard-cell area
     - 17,000, 0.35 mm\ :sup:`2`
   * - Free area at 52%
     - 0.67 mm\ :sup:`2`
   * - Macro area (four 2048x64, one 512x16)
     - 2.01 mm\ :sup:`2`
   * - Core margin, gap between banks in a row
     - 10 um, 20 um
   * - Halo on the band side of the banks, around the 512x16
     - 20 um
   * - Width: 10 + 784.48 + 20 + 784.48 + 10
     - 1,608.96 um
   * - Band: (0.67 mm\ :sup:`2` + 512x16 with halo) / 1,588.96 um
     - 462 um, rounded up to 123 rows (465 um)
   * - Height: 10 + 626.70 + 20 + 465 + 20 + 626.70 + 10
     - 1,778 um
   * - Outline
     - 1.61 x 1.78 mm

Each lane edge carries 476 ring pins, 238 on each of Metal3 and Metal5. At four
tracks (1.68 um) apart they take 400 um of the 465 um band.

Top level
~~~~~~~~~

The core is a strip of about 4:1. The lanes sit in one row from west to east,
all R0, with plain channels of 40 um between them. Top logic is in a west region
(ingress, scanner, dispatcher, resolver, register port, reset and clock root)
and an east region (merger and CRC combiner). A corridor of 30 um along the
south edge carries the clock trunk and the last stage of the reset pipeline for
each lane. The input stream's pins are on the west edge, the output stream's on
the east edge. The register port, clock, reset, scan and test pins are on the
south edge below the west region, except each lane's scan ports, which lie on the
south edge below that lane.

.. list-table:: Top outline estimate
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Cells, standard-cell area
     - 13,000, 0.27 mm\ :sup:`2`
   * - Free area at 52%
     - 0.51 mm\ :sup:`2`
   * - Core height: lane 1,778 um + corridor 30 um
     - 1,808 um
   * - Width of both regions: 0.51 mm\ :sup:`2` / 1,808 um
     - 284 um, of which about 44 um east for 2,000 cells
   * - Lane row: 4 x 1,608.96 + 3 x 40 um, with 20 um halos at its ends
     - 6,596 um
   * - Outline with a 10 um core margin
     - 6.90 x 1.83 mm (3.8:1)

The channels, the halos at the ends of the lane row and the corridor are kept
for clock, reset and repeater cells, and count as halo in the utilization.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 9121e6d. Any later change to ``rtl/`` needs a reason
from a failing test, a review or a report, and a new run of the layouts that it
touches. The first full pass ran on the RTL of commit df41604. The bench then
found two defects in the top, which 9121e6d fixes: a deadlock in the error path,
where the resolver confirmed a lane that had already abandoned its start (see
Errors), and the STATUS busy bit, which read 0 while output beats waited on
``m_axis_tready``. The lane's RTL is the same at both commits, so its layout
stands, and the top was built again from synthesis.

Five commits change the RTL after the freeze, the first two at both levels,
the third in the lane only and the last two in the top only. Each removes a fault against the function that
stood as an open item, and none changes a port of either level. Each changes
the synthesized netlists, so both levels are built again from synthesis on the
last of them (run "Closure 1", implementation runs). Release 1.0 (run "Closure
6") stands on the RTL of 87aa259. The changes after it, in the table
below from 960f085 on, mend faults that lost, joined or corrupted members and a
register write under ``reg_rst_n``, each with a test of the bench or the proof
``register hold`` that fails on the RTL before it. They change no port either,
and both levels must be built again from synthesis on them.

.. list-table:: RTL changes after the freeze
   :header-rows: 1
   :widths: 10 42 30 18

   * - Commit
     - Change
     - Reason
     - Logic cells, lane and top
   * - 36afa50
     - A confirmed lane searches its own input for the next member header
       after a failed member. The candidate list serves only the retries of an
       unconfirmed lane, and a chunk that starts confirmed no longer has twenty
       entries or stalls the broadcast bus.
     - A lane confirmed after its start kept eight candidates, so it lost the
       good members after a failed one whose headers it had dropped (Lane).
     - 38,031 and 33,891
   * - 07bf6e3
     - CONFIRM and HALT name their start, and a lane that has left that start
       decodes it again. CONFIRMED answers CONFIRM. An error under HALT waits
       for RESUME. The decoder's stop decision travels with the block or
       member end, and a successor that has left the start where its
       predecessor stopped is pointed back there. The resolver's error segment
       is gone, and a resynchronization assigns its first chunk as FIRST.
     - A confirmation, HALT or stop that crossed a lane's abandon of the same
       start could leave a failed member without its closing beat or hang the
       lane (Resolver, Errors).
     - 37,673 and 33,572
   * - f629e19
     - The code-table walk ends at a new table clear, and the decoder's clock
       gate stays open while the walk runs.
     - A FREE early in a walk stopped the decoder's clock with the walk half
       done, and a block start given at once resumed it over the new block's
       code-length counts, so the lane abandoned a true block start (Lane).
     - 37,351 and 33,572 (the top's logic is unchanged)
   * - 5c0b0c8
     - The resolver ignores a CONTINUATION from a lane that it has named in
       CONFIRM or HALT. A CONTINUATION that arrives in the cycle in which the
       resolver would decide on such a command enters the chunk table first.
     - A CONTINUATION that crossed the CONFIRM of an abandoned start marked
       the chunk a continuation again, so the confirmed lane's STOP and
       NEED_INPUT were ignored, and a lane whose search after the failed member
       found a later member header never stopped or took moved input
       (Resolver).
     - 37,351 and 33,508 (the lane is unchanged)
   * - 87aa259
     - A resynchronization after a failed member names the newest chunk
       assigned, and the resolver waits at least two cycles for an ASSIGN that
       crosses it and takes that chunk as a held one.
     - The resynchronization named the newest chunk still held. When the lane
       of the open chunk had just been freed, the dispatcher neither cut that
       chunk nor hunted, so every later block chunk was freed as it was
       assigned and the members after the failed one were lost, and a member
       chunk assigned then was never confirmed (Errors, ``test=large_error``).
     - 37,351 and 33,865 (the lane is unchanged)
   * - 960f085
     - A FIRST start after ``s_axis_tlast`` is assigned under a kill.
     - The dispatcher dropped the next stream's first chunk behind a stream
       whose last member failed in its lane (Dispatcher).
     - not counted
   * - f5127d9
     - The held request fields of the register port have no reset and load
       only at the port's issue edge.
     - ``reg_rst_n`` cleared them while the core sampled them, so a write could
       be applied with some bits cleared (Register port).
     - not counted
   * - fd37a9d, 1971624, b535a55
     - The copy engine holds its command queue in the RESUME cycle. Dynamic
       headers may declare 32 distance codes. A stop is taken only at a
       non-final block end or a member end, a member end at the stream's end
       stops the lane, a stop is also met where the decoder waits, and a
       header that does not parse fails at its first byte.
     - A member lost its first byte, a block with 31 or 32 distance codes
       failed, members were joined across streams or lost after a false
       candidate or a trailer, and a header overlapping a failed one was
       missed (Lane).
     - not counted
   * - 9e4958b
     - The resolver frees a continuation only once its predecessor cannot stop
       inside it, points a successor back only into its own input, takes a
       stop after the successor's start as a pass, and after a final error
       confirms only a member start after the error position.
     - A stop inside a freed successor's chunk was never decoded on, a point
       back borrowed 2\ :sup:`32` bits, and a false header inside a failed
       member was confirmed (Resolver, Errors).
     - not counted
   * - fd0dbe1, f46dd20, 68b4e5e
     - HALT carries the member's bytes before a block start, the lane checks
       its distances against them and decodes the start again when an earlier
       distance reached further back, and the lane counts the member's bytes
       before a STOP itself.
     - A distance before the member's first byte in a chunk that starts at a
       block was filled from store words never written (Lane, Resolver).
     - not counted
   * - 5c7f04d, 7211f3b
     - A stop met while the decoder waits is decided on the header field and
       taken a cycle later from registered decisions.
     - The first form put the decode loop and the bit reader's position on the
       command push (-2.60 and -2.27 ns at placement, run "Mend 1").
     - 38,352 and not counted
   * - 466c240
     - A search after a member error passes a stop at or before the error
       position.
     - The members in a successor's input after the error were lost when its
       start lay inside the failed member (Errors).
     - 38,413 and not counted (the merge f4726ce); 38,415 by the size check in run "Mend 2", on the same RTL at d7be696
   * - 5f15a11
     - The resolver gives a lane no stop at a continuation that ended at a
       CUT, and a search after a member error starts at the first byte at or
       after the error position, one byte after a failed member header's
       first byte.
     - A block end, a member end or a search at the end of a continuation cut
       at 16 KiB stopped the lane there, so members were joined, lost or hung,
       and a member header at a byte-aligned error position was skipped
       (Lane).
     - 38,327 by the size check in run "Mend 3"
   * - 3df444d
     - A distance that reaches before its member's first byte is reported
       at the end of its extra bits. Each match keeps that position.
     - The decoder judges a distance a cycle after its extra bits, when the
       next code may already be read, so the search skipped a member header
       that started right after the extra bits (Lane).
     - 38,519 and 33,939 by the size checks in run "Mend 4"
   * - 3b1a40c
     - On a dropped continuation the hunt for the next member header starts
       at the continuation's first word.
     - The dispatcher popped that word before the hunt tested it, so a
       member whose header lay in the first eight bytes after a 16 KiB cut
       that it dropped was lost (Errors, ``test=drop_at_cut``).
     - 38,519 and 34,023 by the size checks in run "Mend 6" (the lane is
       unchanged)

The cell counts come from sign-off's size check (``signoff run
signoff/NAME.toml --only lock,size``) on the flow's synthesis of each commit,
buffers and ties aside. At the freeze they were 40,023 and 33,891. The size
check of the top needs the lane's Liberty, which no current build holds, so the
top's count for 5c0b0c8 was taken with Yosys ``stat`` on the flow's synthesized
netlist, with buffers, ties and the four lanes left out. The same count gives
33,572 on the synthesis of f629e19. The top falls by 64 cells because synthesis
maps the changed resolver differently, and not because logic was removed. The
count for 87aa259 was taken the same way. Against the synthesis of f629e19 the
resolver grows by 199 cells, and the units that 87aa259 leaves unchanged (the
scanner with its block tests, the dispatcher and the resolve engine) move by 94
cells in all, which again comes from the mapping. The commits from 960f085 on were
not counted one by one. The lane's counts at 7211f3b and f4726ce are the
spare-cell script's count of logic cells on the flow's synthesis in run "Mend
1", not the size check's. On
each commit up to 87aa259 every run of the bench passes in the top's and the lane's
configurations, and the workload gives 6.162 output bytes per cycle, as at the
freeze.

The outlines below are derived from the frozen RTL as the flow synthesizes it,
at 52% utilization of the core less macros and halos. The lane's core is
sized so that its band holds its cells at 52%. The top's regions are sized for
the area that placement finds, which is 13.4% above the area estimated from
synthesis (tie cells on the scan flops' unused resets, port and scan buffers,
and the placer's first repair). The channels are 39.84 um, on the site grid
below 40 um.

.. list-table:: Outlines at RTL freeze
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Lane ``infl_lane``
     - Top ``infl``
   * - Cells without synthesis buffers
     - 51,111, of which 7,850 flops
     - 44,691, of which 6,511 flops
   * - Standard-cell area with scan, from synthesis
     - 0.885 mm\ :sup:`2`
     - 0.743 mm\ :sup:`2` (0.842 mm\ :sup:`2` expected at placement)
   * - Die
     - 1,628.64 x 2,388.96 um
     - 7,313.76 x 2,426.76 um
   * - Die area
     - 3,890,756 um\ :sup:`2`
     - 17,748,740 um\ :sup:`2`
   * - West and east regions
     -
     - 523.7 um and 146.4 um wide
   * - Aspect ratio
     - 0.68:1
     - 3.0:1

The frozen outline made the top a 3.0:1 strip, not the planned 4:1. Its lane
was exactly two banks wide, so its band had to grow to about 1,088 um to hold
51,000 cells at 52%, and the strip's height followed the lane.

Outline at closure
~~~~~~~~~~~~~~~~~~

The lane now has a column of standard-cell rows, 122 um wide, beside its banks
on the west and east edges, joined to the band at both ends. The columns take
placement and the routing that the banks block on Metal1 to Metal4, so the band
needs less height and the lane becomes nearly square. The banks keep their two
rows and orientations, the table SRAM stays in the band, and the ring pins stay
at band height, since the band holds all 476 pins of an edge at 3.1 um between
pins of one layer. A 20 um keep-out separates each column from its bank. The
lane's scan chains are stitched by region: the band in upright strips from west
to east, and each column as a pocket of the band's end strip, entered and left
once, so that no chain passes over a bank.

The band's height is derived as before, from the synthesized area at 52% of the
free area, with the columns counted as free area, and rounded up to the row
grid. The top follows from the lane and the regions' areas, and its width is
declared with the lane's height in the flow, so that a later synthesis keeps
the outline. The table gives the outline derived again from the RTL of commit
f629e19, which synthesizes 5.0% less standard-cell area than the frozen RTL,
so that the lane's band stays at 52%. The frozen RTL gave a lane of
1,892.64 x 2,086.56 um (550 rows, band 785.6 um) and a top of
8,475.84 x 2,124.36 um (3.99:1). The top's width is kept.

.. list-table:: Outlines at closure
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Lane ``infl_lane``
     - Top ``infl``
   * - Standard-cell area with scan, from synthesis
     - 0.849 mm\ :sup:`2`
     - 0.753 mm\ :sup:`2` at the freeze
   * - Core width: 2 x (122 + 20) + 2 x 784.48 + 30 um
     - 1,883.04 um
     -
   * - Band height
     - 736.5 um
     -
   * - Utilization of the free area at the floorplan
     - 51.7%
     - from the run, see Implementation runs
   * - Die
     - 1,892.64 x 2,037.42 um (537 rows)
     - 8,475.84 x 2,075.22 um
   * - Die area (limit)
     - 3,856,103 um\ :sup:`2` (4.0 mm\ :sup:`2`)
     - 17,589,233 um\ :sup:`2` (18.2 mm\ :sup:`2`)
   * - West and east regions
     -
     - 608.2 um and 168.0 um wide
   * - Channels
     -
     - 39.84 um
   * - Aspect ratio (target)
     - 0.93:1
     - 4.08:1 (3.8:1 to 4.2:1)

The project's floorplan check holds the top's aspect ratio to 3.8:1 to 4.2:1 and
both dies to their limits, besides the lane's utilization and the channels.

Physical rules
--------------

.. list-table:: Layers per level
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signals
     - Power grid and supply pins
   * - Lane
     - Metal1 to Metal5
     - Metal1 rails, Metal5 and TopMetal1 straps, supply pins on TopMetal1
   * - Top
     - Metal1 to TopMetal1, never TopMetal2
     - Metal1 rails and TopMetal1 straps in its own regions and the corridor,
       TopMetal2 across the strip, supply pins on TopMetal2

In the lane, Metal5 straps run east to west across the banks and join their
Metal4 supply pins. TopMetal1 straps run north to south over the whole lane.

In the top's own regions and the corridor the grid is Metal1 rails and TopMetal1
straps. TopMetal2 alone cannot feed them, because Metal1 and TopMetal2 both run
east to west and too few rails lie under a TopMetal2 strap. TopMetal2 straps run
the whole strip, join the top's TopMetal1 straps and the lanes' TopMetal1
supply pins, and carry the block's supply pins.

The static IR drop limit is 1.5% of the supply at each level, so that the sum
from the block's pins to any cell stays within 3%. Clock trees use only
``sg13g2_buf`` and ``sg13g2_inv`` cells of drive 2 and above. Delay cells are
used only to repair hold. Macros and pins lie on the manufacturing grid
(0.005 um), and rows on the 0.48 x 3.78 um site.

Technology set-up
-----------------

The flow reads a copy of the installed kit's platform that a script derives at
build time. The script only tightens or removes, and it sets:

- a don't-use list that keeps the delay cells (``sg13g2_dlygate4sd*``) for hold
  repair only and the weakest drives (drive 1) off clock nets,
- the clock-tree cells, the buffer and inverter families of drive 2 and above,
- the routing-layer limits of each level, as in Physical rules,
- the per-layer R and C table, and
- a setup margin for each stage of the flow.

The kit's own don't-use list stays, including the clock gate cell
``sg13g2_slgcp_1``. ``infl_clock_gate`` instantiates that cell, and the list
only stops the tools from choosing it themselves.

Two correlation results hold the set-up to the routed block, and both are kept
in the set-up's correlation record. The per-layer R and C are within 5% of
OpenRCX extraction on the routed block. For each stage, the slack lost from that
stage to post-route extraction on the worst 500 endpoints stays within the
stage's margin.
