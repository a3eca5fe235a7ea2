Run "Mend 2": both levels of the mended RTL, from a clean clone
===============================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of 5ff51e7 (the
RTL of f4726ce, with every mend of the decoder, chunk-protocol and register
port faults) in a build folder of its own, at the committed thread counts
(seven for each level's flow, eight for sign-off), from 03:40 on 2026-12-27.
Beside it ran one lane function run on four threads and, later, short timing
sessions on four.

The run was stopped once, at 05:17, in the top's clock tree step, where repair
could not meet a path that the top's flow constraints had made impossible
(below). The clone was then moved to d7be696, which changes the top's flow
constraints, adds the bench test ``block_start_slow`` and changes documents,
and ``make signoff SIGNOFF_ARGS=--record`` went on in the same checkout. Make
redid the top from synthesis, since its constraints had changed, and went on
with the lane from its second ECO round. No input of the lane's layout differs
between the two commits, so every figure below is that of d7be696.

What the run showed
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 36 32

   * - Found
     - Cause
     - Fix
   * - The lane's function run beside it (``signoff run
       signoff/infl_lane.toml --only lock,design,bench,mutants,coverage -j 4``
       at 5ff51e7): ``fail all: 83.333 % (at least 85), 25 of 30 caught (1
       others proved equivalent)``
     - Survivor 20, ``state_q[S_BLOCK_END]`` stuck at 0 in the term that sets
       ``boundary_q``, so a lane that waits at a block end never takes a stop
       met there. The lane that misses its stop waits until its successor's
       input is moved into it and decodes the member whole, about 900 cycles
       later, so the output is the same
     - ``test=block_start_slow`` (ec563a4): three members whose last chunk
       starts at a true block start, one input beat every 100 cycles; with the
       output held, STATUS must show both of a member's lanes holding their
       chunks. On the mutant ``STATUS 0x00000011 shows lanes 0001 holding
       chunks with the output held, not 0011``
   * - Top, clock tree step: repair stuck at ``-6.334 | -26.9 | ... | 89 |
       u_reg_port/request_data\[15\]$_DFFE_PP_/SCE`` for over 500 iterations;
       at placement the same path read ``-0.83 slack (VIOLATED)``, the top's
       worst
     - ``scan_en`` reaches the register port's scan registers on ``reg_clk``,
       where the crossing bound of one period applies. It ignores the capture
       clock's latency while the port's delay counts from the mean ``clk``
       arrival, so once the tree was built the path lacked the whole insertion
       delay
     - d7be696 bounds ``scan_en`` into ``reg_clk`` by two periods, as for the
       rest of ``scan_en`` (implementation flow, Constraints): +10.60 ns on
       the placed top, and the top then placed at +1.98 ns
   * - Own checks: ``stage_margins: MISS cts:
       u_decoder/u_table_store/u_macro/A_ADDR[8] lost 0.801 ns, margin 0.500
       ns (2 endpoints over it)``
     - The path gained two ``sg13g2_buf_1`` (``hold30932``, ``hold30933``,
       0.56 ns) in the hold repair of global routing, the second driving the
       table SRAM's address pin with a 0.305 ns slew: +1.756 ns after the tree,
       +0.590 ns at global route, +0.955 ns at sign-off
     - Not mended in this run. Listed in ``signoff/pending``
   * - Own checks: ``rc_correlation: MISS ... Metal5 C: table 0.1243 fF/um is
       -8.4% from OpenRCX 0.1357`` and ``TopMetal1 C: table 0.1276 fF/um is
       -7.1% from OpenRCX 0.1373`` on the top
     - The top's table was fitted before release 1.1's 15 um TopMetal2 straps,
       which now cover a quarter of the die above ``Metal5`` and
       ``TopMetal1``. ``make rc-fit`` on this run's top stops with ``pooled
       Metal5 C is not known well enough to refit (0.1357 +- 0.0029): add
       databases``
     - Not mended. Listed in ``signoff/pending``; a refit needs a second
       routed top of this grid

Lane
----

The lane placed at +0.86 ns with TNS 0 (estimate), as in run "Mend 1" on four
threads. The scan enable tree took 1,244 placement buffers off ``scan_en`` and
built 1,170 buffers in four levels for its 7,452 loads. After the tree setup
read +0.79 ns and hold +0.10 ns (113 hold cells), global routing ended with no
overflow at +0.388 ns, and detailed routing (36 minutes) left 0 violations.
On sign-off's extraction before the ECO rounds, setup +0.29 ns and hold
-0.00 ns; round 1 repaired hold to +0.05 ns, and after round 3 setup read
+0.25 ns and hold +0.06 ns. The spare-cell script placed 49 groups (392 gates,
98 tie cells, 7,645.9 um2) for 38,413 logic cells.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2956 s
   PASS  slack        42 of 42 items passed, 708 s
   PASS  drc          3 of 3 items passed, 3267 s
   SIGNOFF PASS infl_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable because the clone lay outside the project's folder,
and ``record`` because the run renewed ``runs/signoff.csv``. Setup +0.254 ns
and hold +0.060 ns over both modes and all corners, shift setup +15.874 ns
with ``scan_en`` timed (-2.939 ns in run "Mend 1" before the tree), mutants 26
of 30 (86.7%) and 18 of 20 in control (90.0%), coverage 99.5% of lines and
99.3% of branches, IR drop 0.170%. The own checks passed at the lane but for
the stage margins: scan shift 2 of 2 chains, the clock tree, RC within 5% on
every layer (``Metal5`` C the closest, -4.9%), and the fill bound (setup
+0.035 ns with the drawn fill on the launch side, hold +0.074 ns).

Top
---

With d7be696 the top placed at +1.98 ns with TNS 0 (estimate). The scan
enable tree took 1,043 placement buffers off ``scan_en`` and built 1,170
buffers in four levels for its 6,430 loads. After the tree setup read
+1.35 ns and hold +0.09 ns, global routing ended with no overflow and no
setup violation (23 hold buffers), and detailed routing (31 minutes) left 0
violations. On sign-off's extraction before the ECO rounds, setup +1.20 ns and
hold -0.02 ns. Round 1 repaired hold to +0.15 ns while keeping 0.6 ns of
setup (+0.62 ns), round 2 added 80 hold buffers and round 3 four; after the
rounds setup read +0.60 ns and hold +0.15 ns.

The top's sign-off started at 07:00, after the lane's. It passed 20 checks and failed one before the kernel killed it at 08:14 for want of memory, in its DRC. The sign-off command's own process then held 30 GB, the density deck's tiles 6.5 GB and the own checks' strict antenna deck 5 GB, on the 47 GB machine. ``make signoff`` now runs that antenna deck after the top's sign-off (568dc97).

.. code-block:: text

   PASS  slack        39 of 39 items passed, 599 s
   PASS  bench        16 of 16 items passed, 1016 s
   PASS  coverage     7 of 7 items passed, 2404 s
   FAIL  crossings    8 of 9 items passed, 548 s
           fail unlisted/shift: 4304 crossings with no [[crossing]] entry: reg_rst_n (asynchronous) to u_reg_port.u_reset_sync.q (reg_clk), rst_n (asynchronous) to u_reset.u_sync.q (clk), ...
   /bin/bash: line 1: 14809 Killed                  signoff run signoff/infl.toml -j 8 --record

The crossings check had searched the shift mode with the scan muxes held, and now finds there the same functional crossings as in ``func``, since the shift constraints leave ``scan_en`` free. The crossing entries now name both modes (ae4be7a), and the check passes on this run's top (``signoff run signoff/infl.toml --only crossings``, 9 of 9). Mutants, gate-level simulation, the RTL comparison, IR drop, LVS and DRC gave no verdict. A second sign-off run of the top on this build, with the crossing entries of ae4be7a (``signoff run signoff/infl.toml -j 8 --record``, from a copy of the project's checkout, into a folder of its own), started at 08:15 with nothing else on the machine. By 09:12 it had passed 25 checks and had not ended:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 2285 s
   PASS  gatesim      24 of 24 items passed, 2301 s
   PASS  ir           2 of 2 items passed, 2532 s
   PASS  lvs          10 of 10 items passed, 2730 s
   PASS  rtl          7 of 7 items passed, 3222 s

Its mutants and DRC were still running, so the top has no verdict from either run.

Own checks at the top: scan shift 11 of 11 chains, the clock tree, the stage
margins (place 1.439 ns, tree 0.451 ns, global route 0.349 ns, within 1.95,
1.10 and 0.90), flat timing (slow +0.708 / +0.209 ns, fast +4.027 / +0.069
ns, setup / hold), the four-state run, fill extraction and the strict
antenna deck (0 markers, 2,865 s) passed. RC correlation failed on ``Metal5``
and ``TopMetal1`` C (above), and the fill bound on setup:

.. code-block:: text

   FAIL func setup at the slow corner with the bound -0.009 ns (1 endpoints negative), worst setup u_merger/carry[0]$_DFFE_PN0P_/D

Without fill that endpoint has +0.601 ns, the floor that the ECO rounds' hold
repair kept (0.6 ns), and with the drawn fill everywhere +0.438 ns. The bound
puts fill on the launch clock and the data (0.61 ns) and credits none of the
0.45 ns that it adds to the capture clock. The top's rounds now keep 0.7 ns
(172feb6), which has not been run.

Against run "Closure 6"
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run "Closure 6" (0857015)
     - Run "Mend 2" (d7be696)
   * - Lane logic cells (size check)
     - 37,351
     - 38,415
   * - Lane spare cells
     - none
     - 49 groups, 392 gates and 98 tie cells, 7,645.9 um2
   * - Lane setup / hold at sign-off
     - +0.399 / +0.053 ns
     - +0.254 / +0.060 ns
   * - Lane ``scan_en`` in shift
     - untimed
     - timed, setup +15.874 ns
   * - Lane IR drop, power
     - 0.155%, 64.7 mW
     - 0.170%, 65.5 mW
   * - Lane mutants, control
     - 26 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - Top setup after placement (estimate)
     - +2.10 ns
     - +1.98 ns
   * - Top logic cells
     - 33,865 (size check)
     - 33,487 (spare-cell script's count; the size check passed, its figure was lost with the run)
   * - Top spare cells
     - none
     - 42 groups, 336 gates and 84 tie cells, 6,553.6 um2
   * - Top setup / hold on sign-off's extraction
     - +1.252 / +0.053 ns (sign-off)
     - +0.601 / +0.150 ns (fill-bound check without fill; sign-off's slack check passed)
   * - Top setup / hold with the fill bound
     - not run
     - -0.009 / +0.012 ns
   * - Top IR drop
     - 0.365%, every strap point held at the supply
     - passes in the second sign-off run (its figure was not yet written)
   * - Top layer RC, worst C
     - 2.4%
     - 8.4% (``Metal5``)
   * - Top sign-off
     - SIGNOFF PASS, 29 checks
     - 20 passed, crossings failed, killed in DRC; a second run passed 25, mutants and DRC not ended

What was not run
----------------

The top's mutants and DRC have no verdict from either sign-off run, and its
gate-level simulation, RTL comparison, IR drop and LVS passed only in the
second. The top's ECO rounds were not run again with
the setup floor of 0.7 ns, so the fill-bound miss stands. The release runs
(``signoff run --release``), ``make handoff`` and the comparison of the views
with sign-off (``make view-compare``) were not run on this build. The lane's RC table was not refitted, though ``Metal5`` C lies
4.9% from extraction.
