Run "Mend 5": make signoff from a clean clone, with the ECO mend of escaped names
===============================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 0bf3f77 in a
build folder of its own, at the committed thread counts (seven for each
level's flow, eight for sign-off), from 04:35 on 2026-12-28. At 04:38, while
the lane was in synthesis and before any ECO round, the clone was moved to
2aea9a8, whose ECO electrical mend takes cells, nets and pins from the timer to
the database by handle: at 0bf3f77 the lane's third ECO round stops with
``invalid command name "NULL"`` (eco.tcl line 275) on a net or cell whose name
has brackets, and ``make eco-names`` shows that stop on the script of 0bf3f77.
At 05:02 the clone was moved to 53e8c66, which changes only
``signoff/pending`` (the top's ``rtl`` rows go). The RTL is that of run "Mend
4"; the top's layer RC table is the one refitted in fb53dbe.

The lane's third ECO round got through its electrical mend on escaped names
(``Buffered 5 of 12 loads of me[76]$_DFF_PN0_/Q``, a call that stopped the round
before 2aea9a8), and the run went on to both sign-offs. The lane's sign-off then
failed hold (below), so a fourth lane ECO round was added (928e492) and run in a
second build folder, from a copy of this run's lane and top builds, with the
clone's files dated before the build so that only the new round and what
follows it ran: ``make signoff-lane SIGNOFF_ARGS=--record`` from 07:46. The top's
sign-off in this run read the third round's lane, so its ``levels`` check
failed; no top sign-off has read the fourth round's lane yet.

What the run showed
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 36 32

   * - Found
     - Cause
     - Fix
   * - Lane sign-off, ``slack``: hold -0.0352 ns at the fast corner in both
       modes, ``me[71]$_DFF_PN0_/Q`` to
       ``u_store/g_bank[0].u_sram/u_macro/A_DIN[28]``, 1 endpoint. Flat timing
       (-0.001 ns) and the lane's fill bound (-0.066 ns) missed on the same
       path
     - The third round's electrical mend runs after its hold repair. It moved
       4 of the 9 loads of ``me[71]`` behind a buffer for a fanout miss, which
       left the SRAM input on a lighter, faster net, and no round followed
     - 928e492: a fourth lane round, like the third without the late clocks.
       It added 3 hold buffers, and the lane's sign-off passed with +0.0396 ns
       of hold
   * - The fourth round's mend again buffered loads of two nets for fanout
       (``place24838``: 3 gates and 15 antenna diodes; ``me[77]``: 9 loads)
       after its hold repair
     - The timer counts antenna diodes as fanout; the sign-off command counts
       them as capacitance only (its note in ``electrical``)
     - Not mended: the round order and the diode count are in the README's
       open items. The fourth round's result passed sign-off

The lane's congestion after routing, from the flow's final report:

.. image:: mend_5_lane_congestion.png

Lane
----

The lane placed at +0.80 ns with TNS 0 (estimate). After the tree, setup read
+0.59 ns and hold +0.10 ns (889 hold buffers). Global routing ended with no
overflow after 4 extra rounds (7 hold buffers). Detailed routing (28 minutes)
left 0 violations. The spare-cell script placed 49 groups (490 cells, 7,645.9
um2) for 38,517 logic cells. Each ECO round took about 23 minutes; the ECO's
own timing after each round read:

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Round
     - Setup / hold after repair (ns)
     - Electrical mend
   * - ``eco``
     - +0.62 / +0.05
     - sized 1 driver; left two SRAM outputs (``A_DOUT[10]``, ``A_DOUT[9]``),
       blocks, with a warning
   * - ``eco2``
     - +0.61 / +0.05
     - nothing
   * - ``eco3``
     - +0.61 / +0.01
     - buffered the far loads of ``place24838``, ``me[76]$_DFF_PN0_`` and
       ``me[71]$_DFF_PN0_`` (fanout)
   * - ``eco4`` (928e492)
     - +0.61 / +0.05
     - 3 hold buffers before it; buffered loads of ``place24838`` and
       ``me[77]$_DFF_PN0_`` (fanout)

Top
---

The top's placement repair moved 56 repeaters of nets across the strip to the
corridor and sized up 29 of them, and sized up 518 weak drivers and buffered
141. It placed at -0.08 ns (TNS -0.08 ns, a recovery check from
``u_reset/east_q``; estimate), and the tree stage read -0.83 ns (TNS -1.41 ns)
and +0.09 ns of hold (325 hold buffers). Global routing ended with no overflow
after 4 extra rounds (23 hold buffers). Detailed routing (27 minutes) left 0
violations. The ECO rounds read +1.16 / -0.05 ns before the first round's
repair and +1.25 / +0.15 ns after the third; their electrical mends changed
nothing.

Sign-off
--------

.. code-block:: text

   lane, third round (run "Mend 5", build 1):
   FAIL  slack        40 of 42 items passed, 1940 s
         fail hold/func/fast_1p32V_m40C: -0.0352 ns (at least 0), me[71]$_DFF_PN0_/Q to u_store/g_bank[0].u_sram/u_macro/A_DIN[28]; 1 of 15571 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.0352 ns (at least 0), the same path; 1 of 23058 endpoints miss
   SIGNOFF FAIL infl_lane (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

   lane, fourth round (928e492, build 2):
   PASS  slack        42 of 42 items passed, 780 s
   SIGNOFF PASS infl_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   top, on the third round's lane (build 1):
   PASS  rtl          7 of 7 items passed, 5189 s
   PASS  mutants      2 of 2 items passed, 5469 s
   PASS  drc          3 of 3 items passed, 6269 s
   FAIL  levels       0 of 1 items passed, 0 s
         fail infl_lane: build/signoff/infl_lane/report.json says FAIL
   SIGNOFF FAIL infl (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable because the clones lay outside the project's
folder, and ``record`` because the runs renewed ``runs/signoff.csv`` (the top's
rows from build 1, the lane's from build 2).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Lane (fourth round)
     - Top
   * - Setup / hold, both modes, all corners
     - +0.607 / +0.040 ns (hold at the fast corner, both modes)
     - +1.250 / +0.150 ns
   * - Mutants, control mutants
     - 26 of 30 (86.7%), 18 of 20 (90%); survivors 0, 7, 14 and 21, 102
       and 107 in control, as in run "Mend 4"
     - 26 of 30 (86.7%), 15 of 20 (75%); survivors 3, 5, 8 and 26, 92, 93,
       94, 102 and 105 in control. Survivor 26 (``~write_enable`` stuck at 1
       in the 512x16 SRAM model, reported in lane 3's bit reader) was caught
       in run "Mend 4"
   * - Coverage, lines and branches
     - 99.5%, 99.3%
     - 98.5%, 97.2%
   * - Logic cells
     - 38,519
     - 33,939
   * - IR drop, power (typical corner)
     - 0.161%, 65.4 mW
     - 0.679% fed only at the strap ends, 297.5 mW
   * - DRC
     - 0
     - 0, with the kit's density rules
   * - ``rtl``
     - 7 of 7; 24 of 24,575 points rest on random cycles
     - 7 of 7; 4 of 21,432 points rest on random cycles
       (``u_scanner.pass_bits``)

The top's ``rtl`` check read the RTL as ``read_slang-written`` and
``read_verilog-written`` and passed; it made no ``read_slang-optimised`` read,
which it made in run "Mend 4" before it failed there. Run alone on the top's
synthesized netlist at 2aea9a8 (a database linked from ``synth.v``, outside
the flow), the check passed too, 7 of 7 items, in 641 s.

Own checks
----------

In build 1 the own checks ran on both levels' final databases beside the top's
sign-off, the lane's being the third round's, and the strict antenna deck
after the top's sign-off. In build 2 the lane's checks and flat timing ran
again on the fourth round's lane (``make physical-lane flat-timing``, and
``scripts/scan_shift.py``, ``fill_extract.py`` and ``fill_bound.py`` for the
lane, as ``make scan-shift`` and ``make fill-bound`` call them).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Lane
     - Top
   * - Scan shift
     - 2 of 2 chains (both rounds)
     - 11 of 11 chains
   * - Clock tree
     - pass (both rounds); fourth round: skew 0.488 ns slow, 0.262 ns fast,
       port registers within 0.201 ns
     - pass, skew 0.422 ns slow, 0.243 ns fast, worst port register
       +0.424 ns
   * - Layer RC against OpenRCX
     - pass, 4 layers within 5% (both rounds)
     - pass, 5 layers within 5%, the first layout built with the table of
       fb53dbe
   * - Stage margins
     - pass: 1.026, 0.406 and 0.089 ns against 1.95, 0.90 and 0.15 (both
       rounds)
     - pass: 0.885, 0.077 and -0.246 ns against 1.95, 1.10 and 0.90
   * - Flat timing, the top with its lanes
     - (in the top's)
     - third round's lane: **fail**, fast hold -0.001 ns at each lane's
       ``me[71]`` to bank 0's ``A_DIN[28]``; fourth round's lane: pass, slow
       +0.639 / +0.232 ns, fast +4.199 / +0.045 ns (setup / hold)
   * - Four-state run of the RTL
     - (in the top's)
     - pass
   * - Fill bound, drawn fill
     - third round: **fail**, hold -0.066 ns at the same SRAM input; fourth
       round: setup +0.467 ns, hold +0.008 ns (62.3 pF)
     - setup +0.856 ns, hold +0.098 ns (61.1 pF)
   * - Strict antennas, the top's flat GDS
     - (in the top's)
     - passed by its script (2,367 s): 0 markers, worst cumulative ratio 0.0, on the top GDS with the third round's lane; run "Mend 4" had 8 markers and 200.2. A ratio of 0.0 was not examined and may mean the deck saw no gate, so it does not stand as a pass

``make test`` at 2aea9a8 (``.ci/run`` from a clean clone with an empty HOME,
beside the run) passed in 1,815 s, with nine steps.

``make signoff`` in build 1 ended at 10:06:

.. code-block:: text

   signoff: infl_lane failed (exit 1)
   signoff: infl failed (exit 1)
   signoff: own-checks failed (exit 2)
   signoff: antenna-strict passed

The own checks failed on flat timing and the lane's fill bound, both on the
third round's lane (above).
