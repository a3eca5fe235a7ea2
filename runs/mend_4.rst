Run "Mend 4": both levels of the RTL with the distance-error mend
=================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of e7d2a40 in a
build folder of its own, at the committed thread counts (seven for each
level's flow, eight for sign-off), from 16:32 on 2026-12-27. Its RTL holds the
decoder mend of 3df444d: a distance that reaches before the member's first
byte reports the position at the end of its extra bits. Its flow holds the
top's corridor repeaters and the lane's tree-stage margin of 0.90 ns
(e7d2a40).

The lane's global routing stopped the run at 16:53 (below). The clone was
moved to 7fd7f9c, which changes the lane's layer adjustments on ``Metal4`` and
``Metal5``, makes each level's global routing depend on them, and adds the
bench test of the mend and documents, and ``make signoff SIGNOFF_ARGS=--record``
went on in the same checkout from the lane's global routing. At 17:44, while
the lane was in detailed routing, the clone was moved to d3fa560, whose
tree-stage script estimates the parasitics again after the weak-driver step.
That script's date was set back to before the lane's tree stage, so that the
lane kept its tree-stage database, made with the script before the change;
the top's tree stage, which had not started, ran with the new one. At 17:53
the clone was moved to 9c6ce93, which changes only the bench, ``design.json``
and documents, before either level's sign-off started.

What the run showed
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 36 32

   * - Found
     - Cause
     - Fix
   * - Lane, global routing: ``[WARNING GRT-0230] Congestion iterations
       cannot increase overflow, reached the maximum number of times the
       total overflow can be increased`` after 60 rounds, then ``[ERROR
       GRT-0116]`` with 63 overflows in 55 tiles (``Metal2`` 12, ``Metal3``
       11, ``Metal4`` 33, ``Metal5`` 7)
     - All lie at the south-east column's neck beside bank 1 (x 1,699 to
       1,872 um, y 583 to 633 um), as on run "Mend 3". The decoder held
       1,860 of the column's 2,062 cells, with 341 nets across the column's
       edge (1,851 and 327 on run "Mend 3", which routed after 54 rounds)
     - 7fd7f9c keeps back 5% of ``Metal4`` and ``Metal5`` for the detailed
       router in place of 15%. On the run's tree-stage database the same
       step routed with no overflow after 5 rounds (33 rounds at 10%).
       Region adjustments over the neck were tried first and dropped: the
       router then reported 1.6 to 36 times the original resources
   * - Top, tree stage on a trial placement of e7d2a40 (Mend 3's lane
       views): ``[ERROR EST-0104] inconsistent parasitics state`` in hold
       repair
     - The weak-driver step resizes cells after the estimate that hold
       repair then reads
     - d3fa560 estimates the parasitics again between the two. The trial
       then built its tree with 350 hold buffers and +0.10 ns of hold
   * - Top, placement: worst setup -0.96 ns (TNS -1.64 ns) at
       ``u_lane2/scan_en``, -1.66 ns after the tree
     - With the corridor repeaters the estimate follows the scan enable
       tree's real route along the corridor. The tree's upper levels cross
       the strip three times (``scan_en`` in the west, a level-2 buffer in
       the east region, a level-1 buffer in the west region, then lane 2),
       which the straight-line estimate of run "Mend 3" hid (+0.99 ns there)
     - None in this run. Global routing read no setup violation against its
       0.90 ns margin, and sign-off holds ``scan_en`` constant in both
       modes, so it never times this path. Listed in the README's open items

The lane's congestion after routing, from the flow's final report (the neck is
at the lower right, beside bank 1's corner):

.. image:: mend_4_lane_congestion.png

Lane
----

The lane placed at +0.80 ns with TNS 0 (estimate). After the tree, setup read
+0.59 ns and hold +0.10 ns. 20 endpoints lay under the tree stage's new margin
of 0.90 ns, all bank reads, and its repair left them there. Global routing
ended with no overflow after 5 rounds and no setup violation against its 0.15
ns margin (12 hold buffers). Detailed routing (26 minutes) left 0 violations.
The spare-cell script placed 49 groups (490 cells, 7,645.9 um2) for 38,517
logic cells.

Top
---

The top's placement repair moved 57 repeaters of nets across the strip from
the channels to the corridor and sized up 30 of them. It placed at -0.96 ns
(the scan enable, above), and the tree stage read -1.66 ns on the same path
and +0.10 ns of hold (314 hold buffers). Global routing ended with no overflow
after 4 of the 30 rounds (22 on run "Mend 3") and no setup violation against
its 0.90 ns margin (16 hold buffers). Detailed routing (16 minutes) left 0
violations.

Sign-off
--------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2677 s
   PASS  rtl          7 of 7 items passed, 2686 s
   SIGNOFF PASS infl_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 3834 s
   FAIL  rtl          2 of 6 items passed, 3739 s
   PASS  drc          3 of 3 items passed, 4200 s
   SIGNOFF FAIL infl (not signed off): 28 passed; failed: rtl; not applicable: lock, frozen, rebuilt, faults, record

``lock`` is not applicable because the clone lay outside the project's folder,
and ``record`` because the run renewed ``runs/signoff.csv``.

The top's ``rtl`` check, which compares the final netlist with the RTL, failed:

.. code-block:: text

   outputs    1 of 109 outputs differ from the RTL: s_axis_tready
   registers  4455 of 6339 registers' next states differ from the RTL: u_dispatcher.bc[0], ...
   resets     2771 of 6284 registers' resets and sets differ from the RTL: bytes_west[0], ...
   macros     4 of 1936 macro inputs differ from the RTL: u_lane3/rst_n, u_lane2/rst_n, ...
   note: 161 registers of the RTL have no partner, 138 registers of the final netlist have no partner

The check read the RTL twice in this run. Its first read (``read_slang-written``,
19:52 to 20:07) is the one that run "Mend 3" also made, and after 43 minutes
it read the RTL again (``read_slang-optimised``), this time with its own
``synth -run coarse:fine`` and ``opt -full`` on it, and compared that. Run
"Mend 3" made no second read. The top's RTL is the same as in run "Mend 3",
whose ``rtl`` check passed 7 of 7, and in this run the final netlist matches
its synthesis (``equiv``, 6 of 6) and the bench passes on the netlist
(``gatesim``, 24 of 24). The top's configuration sets no ``patience``, so the
command's time-outs stand at their default, and the machine carried the own
checks and a refit of the layer RC table beside the check (load average up to
20 on 15 cores).

Run alone afterwards (``signoff run signoff/infl.toml --only rtl`` with an
``--out`` of its own, on a quiet machine), the check failed again on this build
with the same figures, in 321 s. The same command on run "Mend 3"'s build, in
that run's clone at 09f33f1, failed with the same figures too, in 397 s,
although that run's sign-off had passed it at 12:53 on the same version of the
command (1.6d). No input of that build or clone has changed since. The cause
was not found, so the check stays open in ``signoff/pending`` without a
``tool:`` reason, and no own check stands in for it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Lane
     - Top
   * - Setup / hold, both modes, all corners
     - +0.575 / +0.045 ns (hold at the fast corner in shift mode; +0.059 ns
       in the functional mode)
     - +0.627 / +0.150 ns (setup at the slow corner in the functional mode,
       hold at the fast corner)
   * - Mutants, control mutants
     - 26 of 30 (86.7%), 18 of 20 (90%); survivors 0, 7, 14 and 21, 102
       and 107 in control, as in run "Mend 3"
     - 27 of 30 (90.0%), 15 of 20 (75%); survivors 3, 5 and 8, 92, 93, 94,
       102 and 105 in control, as in run "Mend 3"
   * - Coverage, lines and branches
     - 99.5%, 99.3%
     - 98.5%, 97.2%
   * - Logic cells
     - 38,519
     - 33,939
   * - IR drop, power (typical corner)
     - 0.161%, 65.4 mW
     - 0.679% fed only at the strap ends, 297.6 mW
   * - DRC
     - 0
     - 0, with the kit's density rules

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
     - pass, skew 0.498 ns slow, port registers within 0.245 ns, banks 0.17
       to 0.22 ns ahead of their capture registers
     - pass, skew 0.344 ns slow, worst port register +0.414 ns
   * - Layer RC against OpenRCX
     - pass, C within 4.8% (``Metal5``)
     - **miss**, ``Metal5`` and ``TopMetal1`` C 7.5% under OpenRCX, the
       other layers within 2.0% (below)
   * - Stage margins
     - pass: 1.027, 0.410 and 0.016 ns against 1.95, 0.90 and 0.15
     - pass: 0.975, 0.108 and -0.090 ns against 1.95, 1.10 and 0.90
   * - Flat timing, the top with its lanes
     - (in the top's)
     - slow +0.478 / +0.249 ns, fast +3.914 / +0.046 ns (setup / hold)
   * - Four-state run of the RTL
     - (in the top's)
     - pass
   * - Fill bound, drawn fill
     - setup +0.238 ns, hold +0.019 ns (62.2 pF)
     - setup +0.048 ns, hold +0.070 ns (60.3 pF)
   * - Strict antennas, the top's flat GDS
     - (in the top's)
     - pass, 8 markers, 2 gate shapes over the kit's 200, worst cumulative
       ratio 200.2 against 220 (2,338 s)

Both stage-margin causes of run "Mend 3" are gone. The top's worst endpoint
after placement is now the merger's ``carry[23]`` (0.975 ns), and
``bytes_west[2]`` is no longer among the 500 worst. The lane's tree stage
lost 0.410 ns at ``u_decoder/state_q[25]``, under both the new margin and the
old one of 0.50 ns.

The top's layer RC check, which passed on run "Mend 3", missed:

.. code-block:: text

   rc_correlation: MISS database 1 (.../infl/eco3/6_final.odb): Metal5 C: table 0.1243 fF/um is -7.5% from OpenRCX 0.1344
   rc_correlation: MISS database 1 (.../infl/eco3/6_final.odb): TopMetal1 C: table 0.1276 fF/um is -7.5% from OpenRCX 0.1379

With the repeaters in the corridor the nets across the strip run their whole
length on ``Metal5`` beside each other: 71% of the top's ``Metal5`` now lies in
segments of 50 um and over, at 0.1455 fF/um. After the run, fb53dbe refits the
top's table on the final tops of runs "Mend 3" and "Mend 4" (``Metal5`` C
0.1315 fF/um, ``TopMetal1`` 0.1363), which lies within 2.2% of each. That fit
is judged on the databases that it came from; no layout has been built with
it.

``make signoff`` ended at 21:41:

.. code-block:: text

   signoff: infl_lane passed
   signoff: infl failed (exit 1)
   signoff: own-checks failed (exit 2)
   signoff: antenna-strict passed

``make test`` at 9c6ce93 (``.ci/run`` from a clean clone with an empty HOME,
at a lower priority beside the run) passed in 2,353 s.
