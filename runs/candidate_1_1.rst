Run "Candidate 1.1"
===================

Run "Candidate 1.1" was the first ``make signoff SIGNOFF_ARGS=--record`` of
release 1.1 from a clean clone, in a build folder of its own, started
2026-12-26 05:10. It did not give a release: the lane failed one sign-off item
and the top's flow stopped in its third ECO round. Both causes are fixed in the
flow, and the fixes were tried on this run's databases (below). No figure here
is a release figure.

The clone was made at e6b322c. At 05:36, while the lane was in detailed routing,
it was moved to b33df8e, which changed only the view scripts
(``flow/scripts/abstract.tcl``, ``scripts/view_compare.py`` and its causes file;
see Views below). No step that reads those files had run by then, so every
result of the run is what a clean clone of b33df8e gives. Apart from a few
single-threaded timing sessions, nothing else ran on the machine until the run
stopped.

What the run showed
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Found
     - Cause
     - Fix
   * - Lane: SIGNOFF FAIL, 27 checks passed, one item failed:
       ``port_skew/func/slow_1p08V_125C/clk: 0.51261 ns (at most 0.5),
       u_copy/u_writes/entries[67] at 3.496, mean 2.983; 8 of 7118 port
       registers over``. The same register was the latest in runs "Closure 6"
       (0.439 ns) and "Trial 1.1" (0.457 ns)
     - The eight registers hang from ``clkbuf_leaf_183_copy_clk``, behind
       ``clkbuf_6_42_0_copy_clk`` (0.295 pF, 0.365 ns) and
       ``clkbuf_5_21_0_copy_clk`` (0.314 pF), long branches of the copy
       clock's tree in the column beside the banks. In run "Trial 1.1" the
       same stages read 0.319 ns and 0.266 pF: routing alone moved the branch
       by about 50 ps
     - The lane's last ECO round speeds up the clock of registers more than
       0.40 ns after the mean (derated, slow corner): a repeater at the middle
       of the longest wire on each such clock path, and that wire's driver one
       level up the tree (``infl_speed_late_clocks`` in
       ``flow/scripts/eco.tcl``, first written for the top's run "Top 11")
   * - Lane: the clock slew at the typical corner, which failed in run "Trial
       1.1" (163.09 ps), passes at 34.54 ps
     - Each register that the tree builder hangs on a trunk net now has a
       leaf buffer of its own (53 registers on 45 trunk nets in the lane, 11 on
       11 at the top)
     - Fixed in this run
   * - Top: the third ECO round stopped with a segmentation fault in
       ``repair_timing`` (``GlobalRouter::addDirtyNet`` under
       ``dbInst::swapMaster`` in a size-up move), so ``make signoff`` ended
       before the top's sign-off. Its input read -0.351 ns of setup at
       ``bytes_west[6]`` on sign-off's extraction
     - The path from ``u_merger/bytes_out[2]`` to ``bytes_west[6]`` crosses
       the die. Round 2's ``repair_design``, which sizes the buffers it adds
       on wire-load models in an ECO session (EST-0027), put an
       ``sg13g2_buf_1`` (``wire21501``) on 0.632 pF of it, 3.99 ns of slew.
       Round 3 then had a setup miss to repair, which no earlier round of any
       run had, and its first size-up move crashed
     - ECO rounds forbid ``sg13g2_buf_1`` and ``sg13g2_buf_2`` to
       ``repair_design`` (``ECO_WEAK_BUFFERS`` in ``flow/flow.mk``). The crash
       itself is not explained; with the weak buffer gone, round 3 had no
       setup miss to repair
   * - The views written since f3ceda4 read up to 421 ps late at the slow
       corner, as a timing tool reads them (found on run "Trial 1.1"'s top
       while this run started; release 1.0's views came before that change)
     - ``write_timing_model`` gives each output pin the block's own wire as its
       capacitance, with tables over the net's whole capacitance, which a
       timing tool adds up correctly. The flow read the tables again at the
       chip's load plus a wire figure, so part of the wire counted twice; the
       lane's views, which the top's flow and sign-off read, had the same fault
     - Fixed in b33df8e, within this run: the views stand as written, and the
       comparison reads each output at the load plus the pin's capacitance
       (implementation flow, Abstract views)

The lane, as the run left it
----------------------------

``signoff run signoff/infl_lane.toml -j 8 --record`` inside ``make signoff``,
05:10 start of the make, lane sign-off finished 07:59:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 660 s
   SIGNOFF FAIL infl_lane (not signed off): 27 passed; failed: clocks;
     not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run "Candidate 1.1"
     - Run "Trial 1.1"
   * - Setup, hold at sign-off (ns)
     - +0.257, +0.045
     - +0.408, +0.055
   * - Clock slew at typical (ps)
     - 34.54
     - 163.09
   * - Port-register skew at slow (ns)
     - 0.513
     - 0.457
   * - Power at typical (mW)
     - 64.8
     - 64.6
   * - IR drop
     - 0.145%
     - 0.145%
   * - Logic cells (size check), cell area
     - 37,351, 1.059 mm2
     - 37,351, 1.059 mm2
   * - Spare cells
     - 47 groups, 470 cells, 7,333.8 um2
     - 47 groups, 470 cells, 7,334 um2
   * - DRC (862 rules, lane with fill), LVS
     - pass in 2,040 s, pass in 1,346 s
     - pass in 3,022 s, pass

The top, as the run left it
---------------------------

Placement with 43 spare groups (430 cells, 6,709.7 um2 for 33,805 logic
cells), the tree with 8 delay buffers on the west region's root and 7 on the
east's, global routing without overflow and detailed routing with no
violation, all on the lane's routed views. The ECO rounds, on sign-off's
extraction before each round and the flow's estimate after it:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup, hold before (ns)
     - Setup, hold after (ns, estimate)
   * - 1
     - +1.22, -0.03
     - +0.64, +0.15
   * - 2
     - +0.30, +0.15
     - +0.52, +0.15 (``wire21501`` added as ``sg13g2_buf_1``)
   * - 3
     - -0.35, +0.15
     - stopped by the crash

The fixes tried on this run's databases
---------------------------------------

On the run's build, with the fixes at 869b82d, the lane's third ECO round ran
again from its second, and the top's second and third rounds again from its
first. This is a trial of the fixes: the rounds before were not remade, and the
top's rounds read the lane's views of the failed run.

- The lane's third round sped up one clock path:

  .. code-block:: text

     [INFO FLW-0977] Clock of u_copy/marker_crc[0]$_DFFE_PN0P_/CLK 411 ps late: repeater
       eco3_clock_0 on 135 ps of wire to clkbuf_6_43_0_copy_clk/A; clkbuf_5_21_0_copy_clk
       moves to clknet_3_5_1_copy_clk
     [INFO FLW-0978] Sped up 1 clock paths of registers over 400 ps late.

  Moving ``clkbuf_5_21_0_copy_clk`` one level up takes a buffer off every
  path below it, the eight late registers' among them. The sign-off command's
  timing groups on the new lane (``--only parasitics,corners,slack,clocks,electrical``)
  all pass: port-register skew 0.366 ns at the slow corner (was 0.513), 0.276
  ns typical, 0.213 ns fast; clock slew 34.54 ps; setup +0.255 ns, hold
  +0.045 ns.
- The top's second round now adds ``wire21501`` as ``sg13g2_buf_8``. Its
  third round read +0.52 / +0.15 ns on sign-off's extraction, had no setup
  miss to repair and rerouted 5 nets. The sign-off command's timing groups on
  that top (``--only parasitics,corners,slack,clocks,electrical``, on the
  failed run's lane views) all pass: setup +0.521 ns, hold +0.150 ns, clocks
  16 of 16.

Then, on the same build (lane views written again from the new lane, both
levels filled): the lane's views agree with sign-off's timing of the same ports
within 1.6 ps on every arc at every corner (``make view-compare``'s lane part,
3,826 arcs a corner; the 6 listed arcs are ``scan_en`` hold, a listed cause),
where the comparison of run "Closure 6" read up to -49.5 ps. Flat timing with
the lane's netlist and parasitics in every copy passes: slow +0.571 / +0.202 ns,
fast +3.925 / +0.065 ns. The fill-timing check passes at the lane (setup
+0.027 ns, hold +0.028 ns with the bound; +0.255 and +0.045 ns without fill)
and fails at the top:

.. code-block:: text

   FAIL func setup at the slow corner with the bound -0.107 ns (3 endpoints negative),
     worst setup u_merger/pending[61]$_DFFE_PN0P_/D
   -0.107  no fill 0.521  all filled 0.305  branch gain 0.412  setup u_merger/pending[61]
    0.051  no fill 0.149  all filled 0.180  branch gain 0.098  hold u_lane0/w_me[77]

The top's hold with the bound now passes (+0.051 ns, where run "Trial 1.1" had
-0.056 ns), from the 0.15 ns hold margin of its ECO rounds. Its setup fails:
fill adds 0.41 ns to the capture clock of the merger's registers at the east
end, which the check does not credit. The routed top had +1.22 ns before its
first ECO round; that round's hold repair, free to spend setup down to zero,
left the merger's paths at +0.30 ns on the next extraction.

Raising the top's setup-repair margins (4b3ef5b: 0.6, 0.7 and 0.5 ns) was tried
on the same build from the routed top: the second round's first size-up move
crashed OpenROAD again in ``GlobalRouter::addDirtyNet``. The crash comes with
any size-up move of ``repair_timing`` in these sessions, which once a SPEF is
read take the changed nets' parasitics from incremental global routing on the
routed database; no round of runs "Closure 6", "Trial 1.1" or "Candidate 1.1"
had a setup miss to size for before. Making the placement estimate the source
and reading the SPEF again (29016a9) stopped repair with EST-0104
(inconsistent parasitics state), and was reverted. The flow now keeps the
setup repair's small margins and lets the top's hold repair spend setup only
down to 0.6 ns (``INFL_ECO_HOLD_SETUP_MARGIN``, adee353). The lane's margins
were raised and put back without a run (961f447, adee353); its margin with fill
stays thin (+0.027 ns).

The top's three rounds were then run again from the routed top with adee353
(on the lane's views of the tried lane). On sign-off's extraction before each
round the top read +1.22 / -0.03 ns, then +0.57 / +0.15 ns before rounds 2
and 3, where the first attempt read +0.30 ns before round 2. No round crashed.
The fill-timing check was not run on this top: its fill step began to rebuild
the top's routing (the top's ORFS make judged a stage out of date) and was
stopped at the session's end. With the merger's 0.41 ns capture-clock gain the
bound would leave about +0.16 ns there (an estimate from these figures, not a
run).

