Run "Trial 1.1"
===============

Run "Trial 1.1" built both levels with the changes of release 1.1 (spare cells,
supply straps from edge to edge, metal fill, views on sign-off's extraction,
the top's channel register in its region) on the working checkout, while those
changes were still landing. It is a trial, not the release run: its inputs
changed while it ran, two of its databases were patched by hand as described
below, and it shared the machine with other work. Its purpose was to find what
breaks before a clean ``make signoff``. Build folder: one of its own, started
2026-12-25 22:32.

What the run found
------------------

Each fault below was found by this run and fixed in the flow. The fixes are
committed, but the run itself was not repeated from the start after each one.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Found
     - Cause
     - Fix
   * - The sign-off command's equivalence check stopped reading the placed
       lane: a net and an instance both named ``spare_000_tie_a``
     - The spare script named each tie net after its tie cell
     - Tie nets end in ``_low`` (``flow/scripts/spare_cells.tcl``); the check
       then passed, 6 of 6 items, on the placed lane
   * - The lane's grid check failed on 940 supply pins on no net, and the IR
       check could not count 470 cells
     - ``global_connect`` left the spare cells, added after the grid, without
       supply nets
     - The spare script ties ``VDD`` and ``VSS`` by name. The lane of this run
       was already routed, so its final database was patched once with the
       same ties (no geometry changes); the grid check then passed, 7 of 7
   * - The top's global routing overflowed (11 gcells on ``Metal2``,
       ``Metal4`` and ``Metal5``, a wire over every lane at y = 1,400 um)
     - The tree script moved ``busy_west[1]`` from channel 0 to the west
       region at the tree stage, after the placement repair, so its 7.7 mm
       input net from the merger stayed unbuffered
     - Registers between the regions move right after global placement
       (``flow/scripts/region_registers.tcl``), so the placement repair buffers
       their nets; global routing then had no overflow
   * - After the tree, the top's setup repair reported -23.7 ns and 9,877
       failing endpoints
     - ``remove_buffers`` was given one series buffer whose name holds escaped
       brackets, failed to find it and stripped all 7,153 buffers of the top,
       the clock tree's among them. Run "Closure 6" never had such a name
     - Series buffers are spliced out in the database
       (``flow/scripts/repair_chains.tcl``)
   * - The lane's clock check fails at the typical corner: 163.09 ps of slew at
       ``u_decoder/u_table_build/distance_limit[49]``'s clock pin (limit
       150 ps, 1 of 7,414 pins)
     - The tree's level-6 buffer ``clkbuf_6_42_0_decoder_clk_regs``
       (``sg13g2_buf_16``) drives three leaf buffers and, straight on the same
       branch net, this one register, 440 um away, over 533 um of the column
       beside the banks. The lane has 47 such trunk nets, and its eight worst
       clock pins at the typical corner (163, 116, 107, 101, 93, 93, 80 and
       79 ps) are all registers on them
     - Each register on a trunk net gets a leaf buffer of its own after the
       tree (``flow/scripts/trunk_registers.tcl``), in the release run

The lane was placed at 77e2c62, with the tie-net fix but before the supply fix, routed and
taken through its three ECO rounds, and its final database was then patched as
above. The top was placed again from global placement at c50f5d0, with both the
region move and the buffer fix, on the lane's routed views of this run (timed
on the flow's nominal extraction, since they were written before the views
change landed). Its ECO rounds read the lane's final views, timed on
sign-off's extraction. Neither level was rebuilt from a clean checkout.

Results
-------

The lane ran the whole sign-off command (``signoff run signoff/infl_lane.toml
-j 6``, 3,022 s with DRC the longest item) on its filled GDS. The top ran it in
parts, each into a folder of its own: timing, grid with power and IR, and the
layout checks on its final database and filled GDS, and DRC with the density
rules on the filled GDS of its routed database before the ECO rounds (the
final one was not ready when DRC had to start). The levels check of the top
was not run, since the lane's report fails.

.. list-table:: Sign-off figures, run "Closure 6" against run "Trial 1.1"
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run "Closure 6" (release 1.0)
     - Run "Trial 1.1"
   * - Lane verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL, 29 passed, clocks failed (typical slew)
   * - Lane setup / hold at sign-off
     - +0.399 / +0.053 ns
     - +0.408 / +0.055 ns
   * - Lane logic cells (size check) / placed cells
     - 37,351 / not recorded here
     - 37,351 / 53,245, spares apart (470 cells)
   * - Lane IR drop, power
     - 0.155%, 64.7 mW
     - 0.145%, 64.6 mW
   * - Lane DRC, LVS, routing
     - pass, without fill
     - pass, with fill (DRC 862 rules, density off at the lane)
   * - Top setup / hold at sign-off
     - +1.252 / +0.053 ns
     - +0.964 / +0.053 ns (timing checks, 8 of 8 groups pass)
   * - Top clock check, own clock tree check
     - pass; worst port register +0.198 ns
     - pass (16 of 16); skew 0.444 ns slow, worst port register +0.306 ns
   * - Top IR drop
     - 0.365%, every strap point held at the supply; 1.716% fed from the strap
       ends (``runs/supply_straps.rst``)
     - 0.670% (8.04 mV), fed only at the 138 strap ends
   * - Top power
     - 294.9 mW
     - 294.4 mW
   * - Delay buffers on a top clock root
     - 21 (channel 0's root)
     - 7 (west), 6 (east); no channel root
   * - Spare cells
     - none
     - lane 47 groups (470 cells, 7,334 um2), top 43 groups (430 cells,
       6,710 um2)
   * - Scan shift (own check)
     - lane 2 of 2, top 11 of 11
     - lane 2 of 2, top 11 of 11; 47 spare flops in each lane and 43 at the
       top left off the chains
   * - Fill timing (own check), drawn fill by extraction
     - not run (no fill)
     - lane: 60.8 pF added (8.0%), setup +0.195 ns, hold +0.030 ns, pass;
       top: 62.1 pF added, setup +0.290 ns, hold -0.056 ns at lane 0's ring
       inputs (164 endpoints), fail
   * - Top's LEF (floorplan check)
     - fails (straps short of the edges)
     - passes: 69 strap pins from edge to edge, 70 obstructions

On the top's final database and filled GDS, the layout checks passed:
placement, macros, equivalence (6 of 6, with the spare cells), antennas, the
routing check with fill (6 of 6, 1,424 s) and LVS (10 of 10, 1,699 s).

The sign-off command's DRC of the top, with density on, ran on the filled GDS of
the top's database before its ECO rounds, with the filled lanes in place. Its
density deck finished in 2,675 s with no marker, global or in any 800 um
window:

.. code-block:: text

   Activ      Density % = 35.12%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 19.43%  [Min = 15.00%]
   Metal1     Density % = 40.67%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.18%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 38.98%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 45.50%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 44.50%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 45.21%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 49.87%  [Min = 25.00%,  Max = 70.00%]

``Activ`` (0.12 points over its minimum) and ``Metal2`` (1.18 points) have the
least room. The rows of this run still hold ``sg13g2_fill_1`` and
``sg13g2_fill_2`` only, since both levels were placed before the wider fill
cells landed. The DRC's other rules had not finished when the run was
stopped, so the top's DRC has no verdict from this run, and the density of the
final GDS (after the ECO rounds) was not run.

The top's fill-timing miss is closed in the flow by a hold margin of 0.15 ns in
the top's ECO rounds (implementation flow, Fill capacitance bound), which this
run did not have. The lane's clock slew is open.

.. image:: trial_1_1_top.png
   :alt: The top of run "Trial 1.1" after its ECO rounds

The top after its ECO rounds (``flow/layout_image.py``): the four lanes under
the 69 TopMetal2 straps, which run from the west die edge to the east, the
west and east regions and the channels.

Not run: the top's complete sign-off in one run, its levels check, the own
checks other than scan shift and the top's clock tree (flat timing, RC
correlation, stage margins, four-state run, strict antennas, view
comparison), ``make handoff``, and any release run.
