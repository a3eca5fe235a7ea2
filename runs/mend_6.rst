Run "Mend 6": make signoff from a clean clone, with the dispatcher's drop mended
================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 3b1a40c in a
build folder of its own, at the committed thread counts, from 16:07 on
2026-12-28. At 16:26, while both levels were in synthesis and before any
sign-off step had started, the clone was moved to 0b4f878, which changes only
the strict antenna script (it marks gates from a ratio of 100, so that its
report gives the worst ratio) and the specification. 3b1a40c mends the
dispatcher: on a dropped continuation the hunt for the next member header
starts at the continuation's first word, which it used to pop untested.
``test=drop_at_cut`` is now in the run of resolver stops of both levels.

The lane's RTL and flow are those of run "Mend 5", and its layout came out the
same: the same figures at every stage, the same ECO rounds, a routing picture
equal pixel for pixel, and sign-off figures equal to run "Mend 5"'s second
build in every row of ``runs/signoff.csv``. The top was built again from
synthesis.

.. image:: mend_6_top_route.png

The top after detailed routing, before its ECO rounds, from the flow's final
report.

Lane
----

Placement +0.80 ns (TNS 0, estimate), tree +0.59 / +0.10 ns with 889 hold
buffers, global routing with no overflow after 4 extra rounds (7 hold buffers),
detailed routing 30 minutes with 0 violations. The four ECO rounds read, after
their repair:

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Round
     - Setup / hold after repair (ns)
     - Electrical mend
   * - ``eco``
     - +0.62 / +0.05
     - 7 hold buffers; buffered 25 SRAM outputs over 51.2 fF, sized 1
       driver
   * - ``eco2``
     - +0.61 / +0.05
     - 5 hold buffers; buffered one SRAM output
   * - ``eco3``
     - +0.61 / +0.01
     - 4 hold buffers; buffered loads of ``place24838``, ``me[76]`` and
       ``me[71]`` (fanout)
   * - ``eco4``
     - +0.61 / +0.05
     - 3 hold buffers; buffered loads of ``place24838`` and ``me[77]``
       (fanout)

Top
---

The placement repair moved 59 repeaters of nets across the strip to the
corridor (31 sized up), removed 37 series repair buffers, and sized up 588
weak drivers and buffered 144. The top placed at -2.29 ns (TNS -12.07 ns,
estimate). Its seven worst paths all run from ``scan_en`` to a lane's
``scan_en`` pin through the enable's buffer tree, at placement's estimate of
the wires across the strip (0.9 to 3.0 ns a repeater). Sign-off holds
``scan_en`` constant in both modes, and the path is the open item of the scan
enable tree (README). The tree stage read -3.05 ns and +0.10 ns of hold (299
hold buffers). Global routing ended with no overflow after 1 extra round (38
hold buffers), and detailed routing (26 minutes) left 0 violations. The ECO
rounds read +1.23 / -0.12 ns before the first round's repair (136 hold
buffers) and +0.88 / +0.15 ns after the third; their electrical mends changed
nothing.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS infl_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   PASS  bench        16 of 16 items passed, 853 s
   PASS  slack        39 of 39 items passed, 1499 s
   PASS  rtl          7 of 7 items passed, 3590 s
   PASS  mutants      2 of 2 items passed, 3888 s
   PASS  drc          3 of 3 items passed, 4333 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS infl: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable because the clone lay outside the project's
folder, and ``record`` because the run wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Lane
     - Top
   * - Setup / hold, both modes, all corners
     - +0.607 / +0.040 ns (hold at the fast corner)
     - +0.879 / +0.150 ns
   * - Mutants, control mutants
     - 26 of 30 (86.7%), 18 of 20 (90%); survivors 0, 7, 14 and 21, 102
       and 107 in control, as in run "Mend 5"
     - 27 of 30 (90.0%), 15 of 20 (75%); survivors 3, 5 and 8, 92, 93, 94,
       102 and 105 in control. The draw's mutant 26 is set aside by the
       command's rule (a RAM's idle pins) and redrawn
   * - Coverage, lines and branches
     - 99.5%, 99.3%
     - 98.5%, 97.2%
   * - Logic cells
     - 38,519
     - 34,023 (33,939 in run "Mend 5")
   * - IR drop, power (typical corner)
     - 0.161%, 65.4 mW
     - 0.678% fed only at the strap ends, 297.4 mW
   * - DRC
     - 0
     - 0, with the kit's density rules

Own checks
----------

The own checks ran on both levels' final databases beside the sign-offs, and
the strict antenna deck after the top's sign-off. The same deck, with the same
script, also ran on the same top GDS beside the top's sign-off.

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
     - pass, skew 0.488 ns slow, 0.262 ns fast, port registers within
       0.201 ns, banks ahead of their capture registers
     - pass, skew 0.360 ns slow, 0.198 ns fast, worst port register
       +0.476 ns (bar 0.50)
   * - Layer RC against OpenRCX
     - pass, 4 layers within 5% (C within 4.4%, R within 0.1%)
     - pass, 5 layers within 5% (C within 4.1%, R within 0.1%)
   * - Stage margins
     - pass: 1.026, 0.406 and 0.089 ns against 1.95, 0.90 and 0.15
     - pass: 1.032, 0.259 and 0.064 ns against 1.95, 1.10 and 0.90
   * - Flat timing, the top with its lanes
     - (in the top's)
     - pass, slow +0.639 / +0.232 ns, fast +4.015 / +0.032 ns (setup /
       hold)
   * - Four-state run of the RTL
     - (in the top's)
     - pass
   * - Fill bound, drawn fill
     - setup +0.467 ns, hold +0.008 ns (62.3 pF by extraction)
     - setup +0.169 ns, hold +0.074 ns (61.9 pF by extraction)
   * - Strict antennas, the top's flat GDS
     - (in the top's)
     - pass beside the top's sign-off (1,799 s): 6,461 markers on 1,464 gate
       shapes at a cumulative ratio of 100 or more, worst 199.3 (bar 220,
       the kit's rule 200), and the same after the top's sign-off
       (2,603 s)

``make test`` at 3b1a40c (``.ci/run`` from a clean clone with an empty HOME,
on seven cores beside the run) passed in 2,241 s. Its top function run
caught 27 of 30 mutants and 15 of 20 in control.

``make signoff`` ended at 21:40 and exited 0:

.. code-block:: text

   signoff: infl_lane passed
   signoff: infl passed
   signoff: own-checks passed
   signoff: antenna-strict passed
