Run "Mend 3": both levels of the RTL with the continuation-stop and search mends
===============================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 5f15a11 in a
build folder of its own, at the committed thread counts (seven for each
level's flow, eight for sign-off), from 10:18 on 2026-12-27. Its RTL holds
every mend after the freeze, and two more: the resolver gives a lane no stop
at a continuation that ended at a CUT, and a lane's search after a member
error starts at the first byte at or after the error position (one byte after
a failed member header's first byte).

The lane's global routing stopped the run at 10:30 (below). The clone was
moved to 09f33f1, which changes only the lane's global-route settings and
documents, and ``make signoff SIGNOFF_ARGS=--record`` went on in the same
checkout from the lane's global routing. The top's sign-off started at 12:48.
Beside the run, the bench tests of the two mends were written and run on four
threads, and short timing sessions probed the stage-margin misses.

What the run showed
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 36 32

   * - Found
     - Cause
     - Fix
   * - Lane, global routing: ``[ERROR GRT-0116] Global routing finished
       with congestion``, a total overflow of 6 after the stock 30 rounds
       of congestion repair (54 congested tiles after 5 rounds, 24 after 10,
       5 after 30)
     - All six lie at the south-east column's neck beside the corner of
       bank 1 (x 1,728 to 1,836 um, y 612 to 626 um), the spot that the flow
       document already names; the east strip of that column holds 77% to
       89% of cell area. One net there was routed through tiles of zero
       capacity over the bank
     - 09f33f1 allows 100 rounds (``GLOBAL_ROUTE_ARGS``). The same placed
       database reached no overflow after 54 rounds, in a trial run and then
       in the run itself
   * - The own checks ran on the shared job slots of ``make -j3``, so the
       top's sign-off did not start when the lane's ended at 12:46
     - The own checks' sub-make took all three slots
     - Two slots were added to the run's job server by hand at 12:48, and
       the top's sign-off started. 01aefb6 gives the own checks two slots of
       their own
   * - Own checks: ``stage_margins: MISS cts:
       u_decoder/out_bytes_q[14]$_DFF_PN0_/D lost 0.847 ns, margin 0.500 ns
       (16 endpoints over it)`` at the lane
     - The path runs through two nets (the outputs of ``u_decoder/_6118_``
       and ``_6119_``) whose pins lie on either side of the table SRAM, at
       x 702 and 1,117 um where the SRAM spans 828 to 1,065 um. Global
       routing takes them round its halo at 0.101 and 0.107 pF, where the
       tree stage's estimate takes the straight length: +1.582 ns after the
       tree, +0.738 ns at global route, +0.735 ns routed
     - Not mended in this run. Listed in ``signoff/pending``
   * - Own checks: ``stage_margins: MISS place: bytes_west[2]$_DFF_PN0_/D
       lost 2.006 ns, margin 1.950 ns``, and the same endpoint over the tree
       stage's (1.472 ns, 1.10) and global routing's margins (1.543 ns, 0.90)
       at the top
     - The status pipeline's path from ``bytes_west[6]`` crosses the strip.
       Detailed routing gave two of its long nets 35% and 43% more
       capacitance than global routing had (0.756 against 0.560 pF behind
       ``place19017``, 0.674 against 0.470 pF behind ``place19015``):
       +3.605 ns at global route, +2.061 ns routed. The ECO rounds buffered
       both nets (``wire22105``, ``wire22102``), and the path reads +4.613 ns
       after them
     - Not mended in this run. Listed in ``signoff/pending``

The lane's congestion after routing, from the flow's final report of the run
(the neck is the dark column at the lower right, beside bank 1's corner):

.. image:: mend_3_lane_congestion.png

Lane
----

The lane placed at +0.86 ns with TNS 0 (estimate), as in run "Mend 2". After
the tree setup read +0.68 ns and hold +0.10 ns (913 hold buffers). Global
routing, with the rounds above, ended with no overflow and no setup violation
(17 hold buffers, all at scan inputs), and detailed routing (24 minutes) left
0 violations. The ECO rounds read setup +0.24 ns and hold +0.01 ns on
sign-off's extraction before round 1, and +0.25 ns and +0.05 ns after round
3. The spare-cell script placed 48 groups (480 cells, 7,489.8 um2) for 38,325
logic cells.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2305 s
   PASS  slack        42 of 42 items passed, 762 s
   PASS  drc          3 of 3 items passed, 2347 s
   SIGNOFF PASS infl_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable because the clone lay outside the project's folder,
and ``record`` because the run renewed ``runs/signoff.csv``. Setup +0.253 ns
and hold +0.055 ns over both modes and all corners, shift setup +14.923 ns,
mutants 26 of 30 (86.7%) and 18 of 20 in control (90.0%), the same survivors
as in run "Mend 2" (0, 7, 14 and 21, and 102 and 107 in control), coverage
99.5% of lines and 99.3% of branches, IR drop 0.119%, power 65.2 mW, logic
cells 38,327. The lane's bench ran its own twelve runs, which do not yet hold
the tests of the two mends (below).

Top
---

The top placed at +0.99 ns with TNS 0 (estimate), against +1.98 ns in run
"Mend 2". The scan enable tree took 1,041 placement buffers off ``scan_en``
and built 1,170 buffers in four levels for its 6,430 loads. After the tree
setup read +0.16 ns and hold +0.10 ns (349 hold buffers); the tree step's
worst setup endpoint was the scan enable of lane 2. Global routing ended with
no overflow after 22 of the stock 30 rounds and no setup violation (24 hold
buffers), and detailed routing (18 minutes) left 0 violations. On sign-off's
extraction before the ECO rounds, setup +1.09 ns and hold -0.02 ns. Round 1
added 404 hold buffers, keeping 0.7 ns of setup, and after round 3 setup read
+1.03 ns and hold +0.15 ns.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3032 s
   PASS  rtl          7 of 7 items passed, 3044 s
   PASS  drc          3 of 3 items passed, 4033 s
   SIGNOFF PASS infl: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The top's sign-off ran from 12:48 to 14:00 with the own checks beside it, on a
machine with 16 GB of swap added for the run (the sign-off command's own
process held 34 GB, and none of the swap was used). Setup +1.136 ns and hold
+0.150 ns over both modes and all corners, shift setup +3.385 ns, mutants 27
of 30 (90.0%) and 15 of 20 in control (75%), coverage 98.4% of lines and
97.1% of branches, DRC 0 with the kit's density rules, IR drop 0.677% fed only
at the strap ends, power 296.5 mW, logic cells 33,939 without the lanes. The
levels check read the lane's report of this run. The survivors are 3 (a
constant inverted in the dispatcher's ``drop_split`` term of
``kill_pending``), 5, 8 and 94, which match the survivors 4, 6 and 94 that the
specification argues unobservable, and 92, 93, 102 and 105 in control, the
changes that ``make mutant-proofs`` proves equivalent. Survivor 3 is new in
this draw, and no test or proof covers it yet.

Own checks
----------

Every own check ran on both levels' final databases beside the top's
sign-off, and the strict antenna deck after it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Lane
     - Top
   * - Scan shift
     - 2 of 2 chains
     - 11 of 11 chains
   * - Clock tree
     - pass, skew 0.500 ns slow, port registers within 0.231 ns, banks 0.18
       to 0.24 ns ahead of their capture registers
     - pass, skew 0.312 ns slow, worst port register +0.281 ns
   * - Layer RC against OpenRCX
     - pass, C within 4.3% (``Metal5``)
     - pass, C within 4.7% (``TopMetal1``), ``Metal5`` 3.3%
   * - Stage margins
     - **miss**, tree stage 0.847 ns (above)
     - **miss**, 2.006, 1.472 and 1.543 ns (above)
   * - Flat timing, the top with its lanes
     - (in the top's)
     - slow +0.641 / +0.226 ns, fast +4.040 / +0.055 ns (setup / hold)
   * - Four-state run of the RTL
     - (in the top's)
     - pass
   * - Fill bound, drawn fill
     - setup +0.054 ns, hold +0.068 ns
     - setup +0.888 ns, hold +0.150 ns
   * - Strict antennas, the top's flat GDS
     - (in the top's)
     - 0 markers, no gate shape over 200 (2,481 s)

``make signoff`` ended at 14:44:

.. code-block:: text

   make[1]: INTERNAL: Exiting with 5 jobserver tokens available; should be 3!
   signoff: infl_lane passed
   signoff: infl passed
   signoff: own-checks failed (exit 2)
   signoff: antenna-strict passed

The job server line comes from the two slots added by hand (above), and the
own checks failed on the stage margins alone.

The top's fill bound, a miss of 0.009 ns in run "Mend 2", now passes with
0.25 ns to spare, since the top's ECO rounds keep 0.7 ns of setup.

Bench tests of the two latest mends
-----------------------------------

The four tests of the two latest mends (53e7184) came in while the run went
on, so neither level's sign-off holds them: ``continuation_block_end``,
``continuation_member_header`` and ``continuation_search`` in the top's run
of resolver stops, and ``header_at_error`` in the error run of both levels.
Each fails on the RTL of e528c05 and passes on that of 5f15a11.

Function runs of both levels at 3d5426c, on the main checkout beside the
top's sign-off (``signoff run signoff/infl.toml --only
lock,design,bench,mutants,coverage -j 4`` and the lane's at ``-j 2``, each
into a folder of its own), hold them:

.. code-block:: text

   infl       PASS bench 16 of 16, coverage 7 of 7, mutants 2 of 2 (2556 s)
              lines 98.4%, branches 97.1%, mutants 27 of 30, 15 of 20 in control
   infl_lane  PASS bench 15 of 15, coverage 3 of 3, mutants 2 of 2 (2199 s)
              lines 99.5%, branches 99.3%, mutants 26 of 30, 18 of 20 in control

The twelve runs take 25.2 s at the top and 22.2 s at the lane in the
coverage build. The survivors are the same as in the sign-off runs, so the
new tests catch none of them, mutant 3 at the top included.
