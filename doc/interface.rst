Onomichi-INFL interface specification
=====================================

You feed ``infl`` one compressed gzip stream on the input stream port and take
the decompressed members from the output stream port, both on ``clk``. You set
it up and read its status and counters through the register port on
``reg_clk``. This document gives what you see at these ports, fully enough to
verify the block from them. The function behind the ports is given in the
specification.

Top ports
---------

All ports are scalars or packed vectors. The parameter ``SCAN_OFFSETS`` (4 by
default, 4 to 16 accepted) changes no port and no output. It sets only the input
rate while a block candidate is sought, ``SCAN_OFFSETS``/8 bytes a cycle.

.. list-table:: Ports of ``infl``
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Width
     - Dir.
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 85 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low
   * - ``reg_clk``
     - 1
     - in
     -
     - Register-port clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - Register-port reset, active low
   * - ``s_axis_tdata``
     - 64
     - in
     - ``clk``
     - Compressed bytes, byte 0 in bits 7 to 0
   * - ``s_axis_tkeep``
     - 8
     - in
     - ``clk``
     - Valid bytes of a ``tlast`` beat
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - Last beat of the stream
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - A beat is offered
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - The block takes the beat
   * - ``m_axis_tdata``
     - 64
     - out
     - ``clk``
     - Decompressed bytes, byte 0 in bits 7 to 0
   * - ``m_axis_tkeep``
     - 8
     - out
     - ``clk``
     - Valid bytes, a run from bit 0
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk``
     - Last beat of a member
   * - ``m_axis_tuser``
     - 1
     - out
     - ``clk``
     - On the ``tlast`` beat: the member failed
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk``
     - A beat is offered
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk``
     - The receiver takes the beat
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - Access request, held until ``reg_ack``
   * - ``reg_we``
     - 1
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 16
     - in
     - ``reg_clk``
     - Byte address
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - One-cycle pulse that completes the access
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - Read data, valid in the ``reg_ack`` cycle only
   * - ``scan_en``
     - 1
     - in
     - both
     - Shift enable of every scan register
   * - ``test_mode``
     - 1
     - in
     - static
     - Opens the clock gates and holds internal resets inactive
   * - ``scan_in``
     - 11
     - in
     - see text
     - Chain inputs
   * - ``scan_out``
     - 11
     - out
     - see text
     - Chain outputs

Chains 0 to 9 shift on ``clk`` and chain 10 on ``reg_clk``. ``scan_en``,
``test_mode`` and ``scan_in`` must be held low in functional use. ``scan_out``
shows the last flop of each chain, so in functional use it carries no defined
value and must not be sampled. It is defined only in shift mode, where it is
timed at the 40 ns shift period. Chains 0 to 7 run through the lanes, two a lane.
The chains are stitched into the netlist, so in the RTL ``scan_out`` is tied to 0.

Input stream
------------

A beat is transferred at a rising edge of ``clk`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. Once you raise ``s_axis_tvalid`` you hold it
and the beat unchanged until the transfer. ``s_axis_tready`` may rise and fall
at any edge, whether a beat is offered or not.

Every beat carries eight bytes, except the ``tlast`` beat, whose ``tkeep`` is a
run of ones from bit 0 with at least one byte. A ``tlast`` beat with ``tkeep``
zero, or with a gap in its run, is not allowed, and its outcome is not
specified. On a beat without ``tlast`` you must set all eight ``tkeep`` bits.
The block takes a byte whose bit is clear as a zero byte of the stream, at its
place, whatever ``s_axis_tdata`` holds there. In a stored block the byte comes
out as zero, and the member then fails at its trailer unless the trailer's
CRC32 was computed over the zero. A member header that overlaps such a byte
starts no chunk, but a lane that reaches it inside its own chunk, after a
member or while it searches after a failed one, reads it with the zero byte.
A header whose flag byte is cleared is therefore decoded as a header without
flags.

``s_axis_tlast`` ends the stream. The next beat starts a new stream, whose first
byte must begin a gzip member. A stream should end with a member's trailer.
If it ends inside a member, that member fails.

``s_axis_tready`` is low while the core is in reset, while the enable bit of
CTRL is clear, and while the block holds the stream. The block holds it when
its input buffers are full, for example while every lane is busy at a chunk's
end or while the block test sets the pace. There is no bound on how long it
stays low, and the STALLS counter counts the cycles in which you offer a beat
that is not taken.

Output stream
-------------

A beat is transferred at a rising edge of ``clk`` at which ``m_axis_tvalid`` and
``m_axis_tready`` are both high. Once the block raises ``m_axis_tvalid`` it holds
it and the beat unchanged until the transfer. You may hold ``m_axis_tready`` low
for as long as you like, and no data is lost. The block then stops taking input
once its stores are full.

Members come out in stream order, and each member ends with exactly one beat
that has ``m_axis_tlast`` set. Every other beat carries eight bytes. The
``tlast`` beat carries a run of bytes from bit 0. Bytes whose ``tkeep`` bit is
clear have no meaning.

``m_axis_tuser`` is 0 on every beat except the ``tlast`` beat of a failed member.
A member fails when its data cannot be decoded, when its trailer's CRC32 or
ISIZE does not match, or when the stream ends inside it. Its bytes are those
decoded before the error, and they may be fewer than or differ from the
original's. A ``tlast`` beat has ``tkeep`` zero in two cases only: a failed member
with no byte left to carry ``tlast``, and a good member with no data at all.

Data after a member's trailer that does not begin a valid member header comes
out as one failed member with no bytes. Decoding then goes on at the next member
header in the stream.

Register port
-------------

One access is made at a time. An access starts at the first rising edge of
``reg_clk`` at which the port is idle and ``reg_req`` is high, and the port takes
``reg_we``, ``reg_addr`` and ``reg_wdata`` at that edge. You hold ``reg_req``,
``reg_we``, ``reg_addr`` and ``reg_wdata`` unchanged until the edge at which you
see ``reg_ack`` high. ``reg_ack`` is high for one cycle, and ``reg_rdata`` is
valid in that cycle only.

While both domains are out of reset, ``reg_ack`` comes within 16 cycles of
``reg_clk`` after the access starts. At the clock rates given here you see it at
the 4th or 5th edge after the start, depending on where the edges of the two
clocks fall. Every access, to any address, is acknowledged. On a write,
``reg_rdata`` carries the register's value from before the write. No register
changes when it is read.

After ``reg_ack`` the port waits until the core has seen the request end, and
only then is it idle again. At the clock rates given here it samples ``reg_req``
again at the 3rd or 4th edge after the one at which you see ``reg_ack``. You may
drop ``reg_req`` at the edge at which you see ``reg_ack``, or keep it high and
present the next access, which then starts at that 3rd or 4th edge.

You may stop ``reg_clk`` while the port is idle, that is from the 4th edge after
the one at which you see ``reg_ack``, with ``reg_req`` low. The core runs on
meanwhile.

Register map
~~~~~~~~~~~~

Registers are 32 bits at byte addresses, and every address bit is decoded.
Any address not listed, including one that is not a multiple of 4, reads 0 and
ignores writes. Bits not listed read 0 and ignore writes. Counters wrap at
2\ :sup:`32`.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 15 8 14 53

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x0000
     - ID
     - RO
     - 0x494E464C
     - Identifies the block
   * - 0x0004
     - CTRL
     - RW
     - 0x00000001
     - Bit 0 enable. Bit 1 clear counters (write 1, reads 0)
   * - 0x0008
     - CHUNK_MIN
     - RW
     - 4096
     - Bytes of a chunk before it may end at a member header
   * - 0x000C
     - BLOCK_SPLIT
     - RW
     - 12288
     - Bytes of a chunk without a member header before it may end at a block
       candidate
   * - 0x0010
     - STATUS
     - RO
     - 0
     - Bit 0 busy, bits 7 to 4 lane busy, bit 8 seeking a block candidate
   * - 0x0020
     - MEMBERS
     - RO
     - 0
     - Members closed, good or failed
   * - 0x0024
     - BYTES_OUT
     - RO
     - 0
     - Output bytes
   * - 0x0028
     - FAILED
     - RO
     - 0
     - Members closed with ``tuser``
   * - 0x002C
     - ABANDONED
     - RO
     - 0
     - Block or member candidates abandoned by the lanes
   * - 0x0030
     - STALLS
     - RO
     - 0
     - Cycles with ``s_axis_tvalid`` high and ``s_axis_tready`` low

CTRL bit 0 set lets the block take input. When you clear it, ``s_axis_tready``
goes low before ``reg_ack``, and the block goes on decoding and draining what
it holds. Clearing it does not end the stream, and there is no soft reset, so
``rst_n`` is the only way to abandon a stream. CTRL bit 1 set clears all five
counters at once. Every write to CTRL also sets bit 0 from the written value,
so write 0x3 to clear the counters and keep input enabled. A write of 0x2
clears them and stops input.

CHUNK_MIN and BLOCK_SPLIT hold bits 14 to 3. The whole 32-bit written value is
clamped to the range 1024 to 16376 and then rounded down to a multiple of 8, so
a write of 0x80000000 reads back 16376, and reads return the value held. Where
BLOCK_SPLIT is below CHUNK_MIN, CHUNK_MIN serves for both. They change only how
the stream is shared among the lanes, never the output.

STATUS bit 0 is high while any input word is held before the lanes, while a
stream is open (from its first beat until its ``tlast`` beat has passed the
dispatcher), while the dispatcher looks for the next member header after a
failed member, while any lane holds a chunk, and while the output side holds
bytes or a beat not yet taken. The output side reaches bit 0 three ``clk``
cycles late, and a stream that you have not ended with ``s_axis_tlast`` keeps
bit 0 high. With no further input, bit 0 falls within 70,000 ``clk`` cycles of
the last output beat, the time of a search at one byte per cycle over all the
input that the lanes hold (four input regions of 16 KiB). Bit 4 + *k* is high
while lane *k* holds a chunk.

STATUS bit 8 is high while the dispatcher is seeking a block candidate, so the
input is slowed to the block test's rate. That is the case from 32 bytes before
BLOCK_SPLIT (or CHUNK_MIN where it is larger) into an open chunk until the chunk
ends, and for the first 1 KiB of a chunk that starts at a block candidate.

The counters count at the ports. MEMBERS counts ``tlast`` transfers on
``m_axis``, FAILED those with ``tuser`` set, and BYTES_OUT the bytes that
``tkeep`` marks in every ``m_axis`` transfer. ABANDONED counts each start that
fails in its lane before it is confirmed (a start that the lane before it
passes is freed without a count). STALLS counts ``clk`` cycles, the first being
the one that ends at the 5th edge after ``rst_n`` rises, so a beat offered while
the core is still in reset is not counted. A count reaches its register at most
three ``clk`` edges after the transfer or cycle that it counts.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer. The
edge counts below start at the first rising edge of the reset's clock after the
reset pin rises. If the pin rises inside the setup and hold window of that
clock, release may come one edge later.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 20 33 33

   * - Reset
     - Minimum length
     - Release
     - Alone
   * - ``rst_n``
     - 160 ns (4 periods of ``reg_clk``)
     - ``s_axis_tready`` is low up to and including the 4th edge of ``clk`` and
       high after it while CTRL enables input, so a beat offered then is taken at
       the 5th edge.
     - The core, the lanes, the settings and the counters go to their reset
       values. The register port stays up.
   * - ``reg_rst_n``
     - 160 ns (4 periods of ``reg_clk``)
     - ``reg_ack`` is low and ``reg_req`` is not sampled up to and including the
       2nd edge of ``reg_clk``. A request present before the 3rd edge starts at
       the 3rd.
     - Only the ``reg_clk`` side of the register port is reset. The core keeps
       running, and the settings keep their values.

The minimum length lets the register crossing see the reset on both sides. You
may assert and release the two resets together or in any order.

While ``rst_n`` is low, ``s_axis_tready`` and ``m_axis_tvalid`` are low. The first
beat after the release starts a new stream, which must begin with a gzip
member. SRAM contents survive a reset but are never read before they are
written again.

An access that starts while the core is in reset is held. Its ``reg_ack`` comes
within 16 cycles of ``reg_clk`` after the 4th edge of ``clk`` that follows the
release of ``rst_n``, and it acts on the registers' reset values.

With ``test_mode`` high, ``rst_n`` resets only the core reset pipeline and
``reg_rst_n`` only the register port's reset synchronizer. ``rst_n`` still holds
``s_axis_tready`` low as in the table above, because the last stage of that
pipeline gates it in every mode.

Where requests meet
-------------------

.. list-table:: Outcomes where requests meet on one register or resource
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A new request, or ``reg_req`` kept high, after ``reg_ack``
     - The port does not sample ``reg_req`` until it is idle again (see Register
       port). A request that is high then starts a new access with the
       ``reg_we``, ``reg_addr`` and ``reg_wdata`` presented at that edge, so a
       ``reg_req`` left high by mistake repeats the access.
   * - ``reg_we``, ``reg_addr`` or ``reg_wdata`` changed, or ``reg_req`` dropped,
       before ``reg_ack``
     - The port takes these inputs only at the edge at which the access starts.
       The access completes as it started, and its ``reg_ack`` is given.
   * - A read of a register just written
     - The core applies a write in the ``clk`` cycle in which it serves the
       access, before ``reg_ack``, so a read that starts after that ``reg_ack``
       returns the value written (CHUNK_MIN and BLOCK_SPLIT after clamping). A
       read cannot overlap a write, because the port holds one access at a
       time.
   * - A count and a CTRL write that clears the counters, in one ``clk`` cycle
     - The clear wins, and the count of that cycle is lost with it. So an event
       that a counter counts (an ``m_axis`` transfer, a stall cycle on
       ``s_axis`` or an abandoned start) before the access starts is counted and
       then cleared, and every one from the ``reg_ack`` cycle on is counted after
       the clear. One during the access falls on either side (order free).
   * - A counter or STATUS read while it changes
     - The read returns all 32 bits from one ``clk`` cycle between the start of
       the access and ``reg_ack``, before or after the change (order free). It
       includes every event at the ports two or more ``clk`` cycles before the
       access starts.
   * - Two counters read by two accesses
     - Each access reads its register in its own ``clk`` cycle, so the values
       are not a snapshot. FAILED, for example, can exceed a MEMBERS value read
       before it. Read them while no stream is flowing to compare them.
   * - A write to a read-only register while the core updates it
     - The write is ignored and the core's value stands. The counters are the
       only registers that both the core and the port change, the port only by
       a clear through CTRL.
   * - CHUNK_MIN or BLOCK_SPLIT written while a chunk is open
     - Every input word is judged against the value that the core holds when
       the word passes the dispatcher, so the new value applies to the rest of
       the open chunk from a ``clk`` cycle before ``reg_ack``. A word that has
       already passed is not judged again. Which chunk first uses the new value
       is order free, and the output is the same in every case.
   * - CTRL enable cleared while a beat is offered
     - ``s_axis_tready`` falls one ``clk`` edge after the core applies the
       write, and before ``reg_ack``, so no beat is taken after ``reg_ack``. A
       beat taken before that is kept and decoded. A beat offered but not taken
       waits for the enable, and STALLS counts those cycles.
   * - CTRL enable set while a beat is offered
     - ``s_axis_tready`` rises one ``clk`` edge after the core applies the write
       if the input FIFO has room, so the beat can be taken before ``reg_ack``.
   * - ``m_axis_tready`` held low while a chunk starts or a member ends
     - The beats, their order and ``tlast`` and ``tuser`` are the same as with
       ``m_axis_tready`` high. The block stops taking input once its stores are
       full, and the cycle at which ``s_axis_tready`` falls is order free.
   * - A start that the lane abandons while the command that confirms it
       (CONFIRM or HALT) is on its way, or while its predecessor's stop at it
       is on its way
     - The member at that start fails at its own error with the bytes decoded
       before it, and ends with a ``tlast`` beat with ``tuser`` set, whichever
       comes first. ABANDONED counts the start once if the lane abandoned it
       before the command reached it, and not otherwise (order free). MEMBERS
       and FAILED count the member once either way. The same holds when the
       lane had found no later candidate and reported its chunk as a
       continuation before the command reached it, and decoding then goes on
       at the next member header as after any failed member.
   * - ``rst_n`` asserted while a beat is offered on ``s_axis`` or ``m_axis``
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall at once, so neither beat is
       transferred. The member that was coming out ends without ``tlast``, and
       you must discard it. Beats taken before the reset whose bytes have not
       come out are lost.
   * - ``rst_n`` asserted during an access
     - The access completes with ``reg_ack``. The request is still held on the
       ``reg_clk`` side, so the core may serve it before the reset, after the
       release, or both. A read returns the value before the reset or a value
       after the release. A write is applied before the reset and lost with it,
       or applied after the release and kept (order free).
   * - ``reg_rst_n`` asserted during an access
     - The access may still complete in the core, so a write is applied as
       issued or not at all, but its ``reg_ack`` is not given, and a ``reg_ack``
       already high falls at once. The next access after release works normally.
   * - A new stream's beats while the previous stream is still decoding
     - The new stream is decoded behind the old one, and its members come out
       after the old stream's.

Two cases of a failed member are not covered, and both lose data without a
hang (specification, Errors). A confirmed lane whose search for the next member
header ends at its stop makes the resolver confirm the successor at the
successor's current start. If the successor has meanwhile abandoned a member
start at that stop and gone on to a later candidate, the members from that stop
up to the successor's current start get no ``tlast`` beat and their bytes are
lost, so MEMBERS and FAILED do not count them. A chunk that starts at a block
candidate after the error is freed with the input that its lane has captured.
The members whose headers lie in that input are lost up to the next held chunk
that starts at a member header, or else up to the first member header in the
stream after the input that the freed lanes captured.

Lane partition ports
--------------------

The lane ``infl_lane`` has no parameters. Every port except ``rst_n`` is on
``clk``. The ring ports are named by the edge they lie on, ``w_`` for west and
``e_`` for east, and their fields are given in the specification, section Ring
buses. A lane's ring stops take two cycles in each direction.

.. list-table:: Ports of ``infl_lane``
   :header-rows: 1
   :widths: 28 8 8 8 48

   * - Port
     - Width
     - Dir.
     - Edge
     - Meaning
   * - ``clk``
     - 1
     - in
     - south
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - south
     - Asynchronous reset of every register, from the top's reset pipeline
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - in
     - south
     - As at the top
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     - south
     - The lane's two chains
   * - ``w_lane_index``
     - 2
     - in
     - west
     - This lane's number (lane 0's is tied to 0)
   * - ``e_lane_index``
     - 2
     - out
     - east
     - ``w_lane_index`` + 1, registered
   * - ``w_bc_valid``, ``w_bc``
     - 1, 124
     - in
     - west
     - Broadcast bus from the west
   * - ``w_bc_stall``
     - 1
     - out
     - west
     - Broadcast stall to the west
   * - ``e_bc_valid``, ``e_bc``
     - 1, 124
     - out
     - east
     - Broadcast bus to the east
   * - ``e_bc_stall``
     - 1
     - in
     - east
     - Broadcast stall from the east
   * - ``w_dr_valid``, ``w_dr``
     - 1, 73
     - in
     - west
     - Drain bus from the west
   * - ``w_dr_stall``
     - 1
     - out
     - west
     - Drain stall to the west
   * - ``e_dr_valid``, ``e_dr``
     - 1, 73
     - out
     - east
     - Drain bus to the east
   * - ``e_dr_stall``
     - 1
     - in
     - east
     - Drain stall from the east
   * - ``w_me_valid``, ``w_me``
     - 1, 130
     - in
     - west
     - Move-east bus from the west
   * - ``e_me_valid``, ``e_me``
     - 1, 130
     - out
     - east
     - Move-east bus to the east
   * - ``e_mw_valid``, ``e_mw``
     - 1, 70
     - in
     - east
     - Move-west bus from the east
   * - ``w_mw_valid``, ``w_mw``
     - 1, 70
     - out
     - west
     - Move-west bus to the west
   * - ``e_ev_valid``, ``e_ev``
     - 1, 70
     - in
     - east
     - Event bus from the east
   * - ``w_ev_valid``, ``w_ev``
     - 1, 70
     - out
     - west
     - Event bus to the west

``w_bc_stall`` is the lane's own capture stall or ``e_bc_stall``, and
``w_dr_stall`` is ``e_dr_stall``, each registered once. In the top, lane 3's
``e_dr_stall`` comes from the merger, and the inputs that face no neighbour
(lane 0's ``w_dr`` side, lane 3's ``e_bc_stall``, ``e_mw`` and ``e_ev`` sides) are
tied inactive.
