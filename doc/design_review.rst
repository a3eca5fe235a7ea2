Design review
=============

The plan was reviewed before any design work by working concrete cases through
it and recomputing its budgets, and again in a second review of the plan. The
table holds every fault that the plan review found, and each case of the second
review of the plan that held for the plan. Each fix is a rule of the
specification. The fourth column names the testbench run, model or flow check
that covers the case, and was written before any of them had run. The last
column says whether that check passes now and on which run. "Both benches"
are the bench of the top and the lane configurations in the whole sign-off
runs of run "Closure 6" (16 of 16 and 15 of 15 items), on the RTL of
0857015.

.. list-table::
   :header-rows: 1
   :widths: 28 8 26 18 20

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
     - Status
   * - The block test passes about one random bit offset in 1,100. Chunks ended
       at the first block candidate past 4 KiB split nearly every 32 KiB log
       member at a false offset. Each successor then abandons and swallows the
       next member header, and one lane decodes the whole stream at about
       3 bytes per cycle.
     - serious
     - Chunks end at member headers once ``CHUNK_MIN`` is reached, and at block
       candidates only after ``BLOCK_SPLIT`` bytes without a member header. A
       candidate is kept only if its whole header parses with valid codes and
       an end-of-block code. A lane that abandons retries at the next flagged
       candidate in its own input.
     - ``test=workload`` (``FIGURE out_bytes_per_cycle`` at 4.0 or more),
       ``test=large`` (candidates abandoned), ``test=false_candidates``
     - Passes: 6.162 bytes per cycle in both benches
   * - A token-mode lane that fills at 24,576 tokens holds only its own bytes
       after resolution. A match at distance 26,754 then reads 1,982 bytes
       before its start, and with 28 KiB blocks a pending token of the next
       chunk reaches 3,259 bytes before its predecessor's start, which the
       resolver never reads.
     - serious
     - The resolver copies the part of the predecessor's final 32 KB that the
       successor does not cover ahead of the successor's first byte, so every
       resolved lane holds a full window.
     - ``test=large`` (blocks below 32 KiB, matches longer than a chunk's own
       output), ``make model`` (every confirmed lane holds its window)
     - Passes: ``test=large`` in both benches, ``make model`` at 47247fd
   * - A bit error in the first member makes lane 0 abandon its start. No lane
       can then be confirmed, the other lanes fill and wait, and
       ``s_axis_tready`` stays low. ``tlast`` inside a member hangs the same way.
     - serious
     - The member is closed with ``tlast`` and ``tuser`` and counted, the lanes
       holding its later parts are freed, and decoding restarts at the next
       member header.
     - ``test=errors`` (flipped bit, CRC32 and ISIZE mismatch, ``tlast`` inside
       a member, each followed by a member that must decode exactly)
     - Passes: ``test=errors`` in both benches. The tests ``header_drop``,
       ``confirm_abandon``, ``halt_abandon``, ``continuation_confirm`` and
       ``large_error`` pass in the runs of both benches at 46cbb95
       (specification, Bench plan). Two failed-member cases still lose data
       (specification, Errors)
   * - ``s_axis_tready`` followed the ``rst_n`` pin, so a beat offered at the
       first edge after release entered logic still in reset and was lost. The
       first ``reg_ack`` had the same fault.
     - minor
     - ``s_axis_tready`` and ``reg_ack`` stay low until the last reset stage
       releases, and the interface specification gives the edge counts.
     - ``test=reset_core``, ``test=reset_reg``, ``test=reset_min``
     - Passes in both benches
   * - With the whole input limited to ``SCAN_OFFSETS``/8 bytes per cycle, 4
       and 5 offsets cap the workload at 3.0 and 3.75 bytes per cycle.
     - minor
     - The member test covers a whole word per cycle, and the stream slows to
       the block test's rate only while a block candidate is sought.
     - ``test=workload``, ``test=large`` (figure reported)
     - Passes: 6.162 and 2.691 bytes per cycle in both benches
   * - In token mode a copy reads and writes one word per cycle at a fixed bank
       offset, so one distance in four meets the same single-port bank in
       every cycle and runs at half rate.
     - minor
     - A one-word write assembly buffer may slip a cycle, and the history
       buffer covers the slip.
     - ``make model`` (store pipeline), ``test=blocks`` (copies at every
       distance from 1 to 64)
     - Passes: ``make model`` at 47247fd, ``test=blocks`` in both benches
   * - The locked cell ceilings (34,000 and 26,000) are twice the estimates,
       so a lane of 51,000 cells would pass the size check and not fit.
     - serious as reported
     - None. The ceiling is twice each estimate because synthesis settings
       alone move the count by half. The estimates are held by the cell count
       of the first synthesis and the choice of ``SCAN_OFFSETS``, and the area
       by the outline fixed at RTL freeze.
     - Cell count of the first synthesis by level and unit, sign-off's size
       check
     - Passes: 37,351 and 33,865 logic cells on run "Closure 6" (sign-off's
       size check; 40,023 and 33,891 in runs "Lane 6" and "Top 11")
   * - A top grid on TopMetal2 alone cannot reach the top's own cells, because
       Metal1 rails and TopMetal2 both run east to west and few rails lie under
       a strap. The west and east regions and the corridor would be unpowered.
     - serious
     - Metal1 rails and TopMetal1 straps in the top's own regions and the
       corridor, TopMetal2 across the strip, and no top signal on TopMetal2.
     - Floorplan check in CI, sign-off's grid and ir checks at the top
     - Passes on run "Closure 6" (grid and ir at both levels, top drop
       0.365%)
   * - The lane reaches 52% utilization only with halos of about 20 um or less.
       With the kit's default halo of 40 um it is at 60%.
     - minor
     - The outline is derived at RTL freeze with the halos actually used, and
       utilization is taken over the core less macros and halos.
     - Floorplan check in CI
     - Passes on run "Closure 6" (floorplan check and sign-off's utilization
       item, 0.522 at the floorplan)
   * - A member of stored blocks longer than 64 KiB has no usable block start.
       Lanes 1 to 3 hold continuations, hand their input to lane 0 and become
       free, and round-robin assignment then picks lane 0, which is still
       decoding. The dispatcher waits for lane 0 and lane 0 waits for input.
     - serious
     - The dispatcher assigns the next free lane and skips busy ones.
       Predecessor, successor and drain order come only from the chunk table.
     - ``test=stored_long``, ``make model`` (deadlock)
     - Passes: ``test=stored_long`` in both benches, ``make model`` at
       47247fd
   * - The resolver rewrites a token-mode lane's store but not its history
       buffer. A short copy after resolution reads pending pointers from the
       buffer and spreads them as data, and a good member fails its CRC.
     - serious
     - The lane empties its copy pipeline and assembly buffer before
       resolution (HALT), and reloads its history buffer from the last resolved
       bytes on RESUME.
     - ``test=resolve_short``, ``make model`` (store pipeline)
     - Passes: ``test=resolve_short`` in both benches, ``make model`` at
       47247fd
   * - On the workload a chunk ended at a member header only while a lane was
       free. With all lanes busy, the open chunk ran past several headers to
       16 KiB, the next lanes captured continuations, and one lane decoded
       alone at about 3 bytes per cycle.
     - serious
     - A chunk ends at the first member header after ``CHUNK_MIN`` whether a
       lane is free or not, and the stream is held there until one is.
     - ``test=workload``, ``make model`` (chunk protocol)
     - Passes: ``test=workload`` in both benches, ``make model`` at 47247fd
   * - A block that uses one distance sends a single one-bit distance code, and
       a block of literals sends none. Both codes are incomplete, were rejected,
       and closed a valid member with ``tuser``. zlib never writes such blocks,
       so the workload does not show it.
     - serious
     - A distance code that is empty or holds a single one-bit code is accepted
       in every lane. An error is reported only when the data uses a missing
       code.
     - ``test=blocks`` (blocks with one distance code and with none, from the
       project's own generator)
     - Passes: ``test=blocks`` in both benches
   * - Ring pins spread along the columns beside the banks would put about 302
       of the 476 pins of an edge beside a bank row. Each such net gains up to
       650 um of wire down a 120 um column that has about 300 usable upright
       tracks, half of them taken by ring nets. The band holds all 476 pins at
       3.1 um between pins of one layer, so spreading gains nothing.
     - serious
     - The ring pins stay at band height. The columns take placement and
       routing only.
     - Floorplan check (ring ports at band height), the lane's congestion at
       global routing
     - Passes on run "Closure 6": floorplan check and sign-off's pin items,
       and the lane routed with no global-routing overflow and no
       detailed-routing violation once its global routing kept back less of
       ``Metal2`` and ``Metal3`` (run "Closure 3"; run "Closure 2" overflowed
       at a column's neck)
   * - The scan stitcher splits regions only at x gaps over 200 um. In the
       reshaped lane the flops beside the bank rows sit only in the two
       columns, so each 50 um strip hops over a bank: 26 hops of about 1.64 mm a
       lane, each 0.31 pF on a drive-1 scan flop output, whose limit is
       0.30 pF.
     - serious
     - Chains are stitched by region: the band, and each column beside each
       bank row, each entered and left once.
     - Floorplan check (no scan net between flops spans a bank, longest scan
       net between flops within 500 um), scan-shift check of the lane
     - Passes on run "Closure 6": floorplan check and sign-off's scan items
       (longest 318.2 um, none over a bank), and the scan-shift check on both
       routed levels (2 and 11 chains)
   * - Nothing checks the aspect ratio. The die-area limits pass the frozen
       3.0:1 outline and a 4.4:1 one alike.
     - serious
     - The floorplan check holds the top's die to 3.8:1 to 4.2:1, and fails on
       the frozen outline (3.01:1).
     - Floorplan check in CI (``make top-outline``)
     - Passes on run "Closure 6" (4.08:1, and sign-off's aspect-ratio item),
       seen failing on the frozen outline
   * - A die 2,068 um tall leaves the lane's core off the 3.78 um row grid, and
       the frozen band is 1,088 um, not 1,095 um. The strip grows longer, not
       shorter.
     - minor
     - The lane floorplan script derives the band from the area and rounds the
       core up to the row grid, and stops on a declared die height off the
       grid.
     - Lane floorplan script (specification, Outline at closure)
     - Passes on run "Closure 6" (lane die 2,037.42 um, 537 rows, derived
       again from the fixed RTL)
   * - The channel between lanes 0 and 1 moves east by about 350 um, so the
       fourth ECO round's clock repeater for the top registers there no longer
       fits, and the layer tables and stage margins fitted on the frozen
       outline no longer apply.
     - minor
     - The top's tree script moves registers outside the west and east
       regions to the nearer region before the tree (until release 1.0, a root
       in the nearest channel fed from the spine, with 21 delay buffers on run
       "Closure 6"). The layer table and the stage margins are fitted again on
       the reshaped layout.
     - Clock-tree, layer RC and stage-margin checks on the final run
     - Passes on run "Closure 6": the top's clock-tree check (worst port
       register +0.198 ns from the mean, the channel register among them), and
       the layer RC and stage-margin checks at both levels

Review of release 1.1
---------------------

The plan of release 1.1 (the block as the chip receives it: supply straps fed
from their ends, metal fill, spare cells and views on sign-off's corners) was
reviewed on its own by recomputing its budgets. The review confirmed 7.4 mV
(0.62%) along a 15 um strap fed from both ends, 47.5% to 52.5% TopMetal2
density in every 200 um window, and the 15 um gaps against the 5 um
wide-metal spacing. It ran no flow. The table holds the cases that it found.

.. list-table::
   :header-rows: 1
   :widths: 28 8 26 18 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - A fill bound added to every net at the fast corner slows the capture
       clock and the data alike, so hold reads better where routing leaves no
       room for fill beside the data. Setup credits the capture branch the
       same way.
     - serious
     - The bound goes on the pessimistic side of each check: launch clock and
       data for setup at the slow corner, capture clock alone for hold at the
       fast corner.
     - The fill-bound check on the final run of both levels (implementation
       flow, Fill capacitance bound)
     - Open. On run "Trial 1.1" the lane passes with its drawn fill by
       extraction (setup +0.195 ns, hold +0.030 ns); the top's figure is in
       the run's record. The per-layer bound at minimum spacing fails at
       both levels and is not used (implementation flow, Fill capacitance
       bound). On run "Candidate 1.1" with the fixes of 869b82d the lane
       passes (+0.027 / +0.028 ns) and the top's hold passes (+0.051 ns), but
       its setup misses by 0.107 ns at ``u_merger/pending[61]``, where fill
       adds 0.41 ns to the capture clock; the top's hold repair now keeps
       0.6 ns of setup for it (adee353)
   * - The lane fills up to its outline and the top from the outline outward,
       each spaced only from wires and pins, so the two levels' fill can stand
       0.1 um apart along the whole lane outline.
     - serious
     - Each level keeps its fill at least half the layer's spacing, on the
       grid, back from the lane outline.
     - The top's DRC with fill at sign-off
     - Open until the top's sign-off DRC with fill finishes. On run "Trial
       1.1" the lane's DRC passes with its fill (3 of 3 items, all 862
       rules), and the top's routing check passes with both levels' fill
   * - The lane's outline takes in its five SRAMs, whose obstructions cover
       Metal1 to Metal4. Fill there is a short for the routing check, and
       windows wholly inside a bank keep the SRAM's own density.
     - serious
     - The lane fills its outline less its macros' obstructions and halos.
       The SRAM's own window density is measured once with the kit's deck.
     - The lane's routing check with fill, the top's density at sign-off, the
       SRAM's window density (implementation flow, Metal fill)
     - On run "Trial 1.1" the lane's routing check passes with fill (6 of
       6), and the top's density deck passes with no marker before the top's
       ECO rounds; the SRAM's own window density is in the implementation
       flow, Metal fill. Open until the release run
   * - With density on, the lane alone fails the TopMetal2 minimum in every
       window, since it has no TopMetal2.
     - minor
     - The lane runs with density off. Its density is judged in the top's run,
       where its four copies sit at different window offsets. The kit's
       density deck takes windows of 800 um stepped by 400 um (not the 100 um
       step first assumed); the lane pitch of 1,932.48 um is not a multiple of
       400 um either, so the four copies sit 0, 332.48, 264.96 and 197.44 um
       off the window grid relative to one another.
     - The top's density at sign-off
     - The lane runs with density off (its DRC notes "density was not
       checked"). On run "Trial 1.1" the top's density deck, with the four
       lanes in place, passes with no marker; open until the release run
   * - With every TopMetal2 shape a pin and no obstruction, each gap between
       straps leaves room for a chip wire or chip fill over lanes that neither
       level's extraction sees.
     - minor
     - The top's LEF obstructs TopMetal2 over the whole outline apart from the
       strap pins.
     - The floorplan check on the hand-off LEF
     - Passes on run "Trial 1.1": the floorplan check of the top's LEF
       (69 strap pins from edge to edge, 70 obstructions, none over a pin),
       seen failing on the released 1.0 LEF. The same run showed a fault of
       the same kind one level down: the lane's LEF obstructed its layers only
       up to 3.15 um below the lane's top edge, and the top routed two Metal3
       wires over lanes 2 and 3 in that strip, where the lane's fill may lie.
       The abstract now obstructs every layer over the whole outline, and the
       floorplan check holds each LEF's obstructions to the outline
