Run "Closure 6": the closing full run of both levels
====================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 0857015 in a
build folder of its own, at the committed thread counts (seven for each level's
flow, eight for sign-off), with nothing else on the machine but a proof run and two
short checks on two threads each. It built both levels from synthesis to their third ECO round in
2 hours 27 minutes (lane final database at 05:00, top at 05:46, from 03:18),
then ran the lane's sign-off and the own checks side by side.

The lane's whole sign-off failed only on two rows of ``signoff/pending`` whose
misses this run had cleared (``nothing fails under the pending row
infl_lane:electrical: remove the row``, and the same for ``infl_lane:record``),
and the top's, which had started after it, failed ``electrical`` on its own
stale row in the same way. That run was stopped, the cleared rows were taken
out of ``signoff/pending`` (fa43aed, which changes no flow input), and
``make signoff SIGNOFF_ARGS=--record`` ran again in the same checkout at
fa43aed. Make remade none of the flow's stages, and ran both sign-offs and the
own checks again. The figures below are those of the second invocation; the
first gave the same figures wherever both reported.

Changes since run "Closure 4"
-----------------------------

- The top's tree stage estimates clock wires with the top's own ``Metal3`` and
  ``Metal4`` values (0.444 ohm/um, 0.161 fF/um) in place of the platform's
  2.49 ohm/um, from the balance of the region roots to the end of the stage
  (96e7ca0). On run "Closure 4" the balance had put the regions on the lanes
  by estimate, but extracted, lane 1 was 0.516 ns after the mean (bar 0.50 ns).
- The top's ``Metal4`` and ``TopMetal1`` C are the mean of runs "Top 10" and
  "Top 11"'s pooled fit and run "Closure 4"'s measurement (0857015).
- The ECO's electrical mend (c589987, a74f980), which run "Closure 5" had
  shown on the lane alone.
- ``make signoff`` runs the top's sign-off after the lane's whatever its
  verdict, with the own checks beside both, and fails at the end if any of the
  three failed.

Lane
----

The lane's stages repeat those of runs "Closure 4" and "Closure 5" exactly:
setup +0.84 ns after placement and +0.76 ns after the tree (hold +0.10 ns, 107
hold cells, estimates), no global-routing overflow and +0.422 ns after the
repair there, 0 violations after detailed routing (23 minutes). On sign-off's
extraction before the ECO, setup +0.44 ns and hold +0.04 ns. Round 1 buffered
89 nets with 29 buffers, added 5 hold cells and sized ``u_control/_2954_``
from and2_1 to and2_2 (the electrical mend); round 2 buffered 44 nets with 9
buffers; round 3 moved 4 of the 9 loads of ``fanout28898`` behind a buffer
(the mend's fanout step). After the rounds, setup +0.40 ns and hold +0.05 ns.

.. code-block:: text

   SIGNOFF PASS infl_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared

``lock`` is not applicable because the checkout was outside the project's
folder, and ``record`` because the run renewed ``runs/signoff.csv``
(``--record``). Mutants 26 of 30 (86.7%) and 19 of 20 in control by the
design's own runs; coverage of lines and branches 98.5% each.

.. image:: infl_lane_route.png

Top
---

The top placed at +2.10 ns (estimate). The balance after the tree, on the new
clock wire estimate:

.. code-block:: text

   clock_wire_rc: infl clock wires at 4.4425e-04 kohm/um and 1.6120e-04 pF/um (mean of Metal3 Metal4)
   [INFO FLW-0948] Lane registers at 5.233 ns (pins 2.627 ns, lane tree 2.605 ns)
   [INFO FLW-0950] Region west: 4838 registers from 4.344 to 5.261 ns with 7 delay buffers
   [INFO FLW-0950] Region east: 1556 registers from 4.515 to 5.176 ns with 5 delay buffers
   [INFO FLW-0950] Region channel0: 1 registers from 2.505 to 5.211 ns with 21 delay buffers

On run "Closure 4" the lanes' registers were estimated at 6.11 ns and
extracted at 5.08 to 5.21 ns; here the estimate of 5.233 ns lies within 0.15 ns
of the extraction (lane pins plus the lane's tree, 5.08 to 5.16 ns). The tree
stage then added 115 hold cells (setup +1.83 ns, hold +0.10 ns, estimates).
Global routing had no overflow (3.59 m, Metal2 53.9%, Metal3 38.2%, Metal4
22.4%, Metal5 4.5%, TopMetal1 1.2%), and detailed routing ended with 0
violations in 18 minutes. On sign-off's extraction before the ECO, setup
+1.25 ns and hold +0.02 ns; round 1 added 5 hold cells and 1 buffer (hold
+0.05 ns), and rounds 2 and 3 changed nothing. Run "Closure 4"'s top had needed
104 hold cells in its ECO, on hold of -0.06 ns: with the tree balanced on
figures that extraction keeps, the tree stage's hold repair already sees the
skew that sign-off sees. The electrical mend found nothing to mend; the net
that had missed on run "Closure 4" was not built this time.

One register of the merger sits in channel 0 and gets its own root with 21
delay buffers in front of it, so that it arrives with the lanes.

.. image:: infl_route.png

Own checks
----------

Every own check passed on the final databases.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - Lane
     - Top
   * - Clock tree
     - PASS. Skew 0.808 ns (slow), port registers within 0.242 ns of the
       mean, banks 0.14 to 0.29 ns ahead of their capture registers
     - PASS. Skew 0.439 ns (slow), 0.208 ns (fast); worst port register
       +0.198 ns from the mean (lane 0's pin), bar 0.50 ns. Run "Closure 4":
       +0.516 ns
   * - Layer RC against OpenRCX
     - PASS. R within 0.2%, C within 3.8% (``Metal3``)
     - PASS. R within 0.3%, C within 2.4% (``TopMetal1``; ``Metal3`` and
       ``Metal4`` +2.3% and +2.2%). Run "Closure 4": +5.8% and +5.1%
   * - Stage margins, worst of 500 endpoints
     - PASS. Placement 1.369 ns of 1.95, tree 0.394 of 0.50, global route
       0.044 of 0.15
     - PASS. Placement 1.046 ns of 1.95, tree 0.582 of 1.10, global route
       0.369 of 0.90
   * - Scan shift
     - PASS, 2 chains of 3,707 flops
     - PASS, 11 chains (8 through the lanes, 3,197, 3,198 and 89 flops)
   * - Flat timing
     - with the top
     - PASS. Slow +0.795 ns setup, +0.183 ns hold; fast +4.254 ns and
       +0.028 ns (the abstract gives +0.050 ns)
   * - Four-state run
     - with the top
     - PASS
   * - Strict antennas
     - with the top
     - PASS. Worst 200.9, 2 gate shapes over the kit's 200 (bar 220), deck
       37 minutes

The top's tree-stage loss rose from 0.170 ns (run "Closure 4") to 0.582 ns,
within its 1.10 ns margin, because the tree stage now estimates the clock
lower and closer to extraction, so its setup slack reads higher than before.

Sign-off of the top
-------------------

The top's whole sign-off started after the lane's (06:51) and ended at 09:02,
DRC the last check (131 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7889 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS infl: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   signoff: infl_lane passed
   signoff: infl passed
   signoff: own-checks passed

Setup +1.252 ns and hold +0.053 ns over both modes and all corners, electrical
19 of 19, static IR drop 0.365%, power 294.9 mW on the sustained workload,
33,865 logic cells in the size check's count. Mutants 27 of 30 (90%) and 14 of
20 in control (70%, the bar), by the design's own runs, with the same
survivors as run "Closure 4"; coverage of lines and branches 97.9% and 96.7%.

Against runs "Lane 6" and "Top 11"
----------------------------------

Runs "Lane 6" and "Top 11" are the whole sign-off runs of the frozen RTL on the
3.0:1 outline, as recorded in ``runs/signoff.csv`` before this run renewed it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure (sign-off)
     - Run "Lane 6"
     - Run "Closure 6" lane
     - Run "Top 11"
     - Run "Closure 6" top
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Die
     - 3.891 mm2
     - 3.856 mm2
     - 17.749 mm2, 3.0:1
     - 17.589 mm2, 4.08:1
   * - Cell area
     - 1.0814 mm2
     - 1.0517 mm2
     - 0.8952 mm2
     - 0.9049 mm2
   * - Synthesized cells
     - 46,194
     - 43,332
     - 39,065
     - 38,983
   * - Setup, hold (worst of modes and corners)
     - +0.067 ns, +0.054 ns
     - +0.399 ns, +0.053 ns
     - +0.484 ns, +0.060 ns
     - +1.252 ns, +0.053 ns
   * - Power on the sustained workload (typical)
     - 66.9 mW
     - 64.7 mW
     - 306.1 mW
     - 294.9 mW
   * - Static IR drop
     - 0.118%
     - 0.155%
     - 0.24%
     - 0.365%
   * - Wire
     - 4.35 m
     - 4.29 m
     - 2.78 m
     - 2.59 m
   * - Throughput, sustained workload
     - 6.162 bytes a cycle
     - 6.162
     - 6.162
     - 6.162

Release bars, and what was not run
----------------------------------

The lane's release run (``signoff run signoff/infl_lane.toml --release``, from
the project's own checkout at 957e0d1 on this build, into a folder of its own)
gave SIGNOFF PASS, 30 checks passed, the lock and the record among them. Its
first attempt failed only ``record``, because the project's checkout still held
run "Lane 6"'s figures; ``runs/signoff.csv`` was then copied from the run's
checkout. A first attempt at the top's release run was stopped after 25
minutes. The whole run (``signoff run signoff/infl.toml --release -j 8``, from
the project's checkout at 044f575 on this build) took 55 minutes and gave
SIGNOFF PASS with 31 checks passed, the lock, the levels check (on the lane's
release report) and the record among them. Its DRC ended 38 minutes into the
run, against 131 minutes in the sign-off run, because it ran 590 of the deck's
rules where the sign-off runs of both levels ran all 862.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2297 s
   PASS  mutants      2 of 2 items passed, 2753 s
   PASS  rtl          7 of 7 items passed, 3260 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS infl: 31 passed; not applicable: frozen, rebuilt, faults

Both release runs note that the kit's extra DRC rules were not run, since the
command leaves them out of a release of over 10,000 cells, and that density
was not checked. The extra rules ran, with no violation, in the sign-off runs
of both levels. Density was checked in neither. In the sign-off run itself the
lock check was not applicable, since the build's checkout lay outside the
project's folder.

Clean checkout of v1.0
----------------------

``make signoff`` from a clean clone of ``v1.0`` (eb5bd01), with a build folder
of its own, ran from 11:12 to 16:33 on 2026-12-25 and exited 0. It shared the
machine with a top release run, two ``.ci/run`` checks and bench work, so its
wall time says little. The flow remade every stage from the committed files.

.. code-block:: text

   SIGNOFF PASS infl_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS infl: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff: infl_lane passed
   signoff: infl passed
   signoff: own-checks passed

The record check passed at both levels, so every figure of
``runs/signoff.csv`` lies within 2% of this run; read against the file, the
largest difference is 0.0003% (the top's setup slack, 1.252086 against
1.25209 ns as rounded in the file). The top's DRC ran all 862 rules with no
violation. The clock tree script gave the same worst port registers, +0.198 ns
at the top and 0.242 ns in the lane. The lock check was not applicable, since
the clone lay outside the project's folder.
