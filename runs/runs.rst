Runs
====

One row a run. Slack is at the slow corner with ideal clocks and placement
parasitics until the clock tree is built, so every figure of a run before the tree
is an estimate. Rows after routing give sign-off's figures on its own
extraction.
Area is the standard-cell area with repair buffers, and for the top the area of
the whole die including the lanes. A record of each run that decided something
is beside this table.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 9 9 8 9 8 13 10

   * - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 47247fd
     - lane
     - detailed placement
     - -2.14
     - -654.6
     - not run
     - not run
     - not run
     - 0.93 mm2, 57.8%
     - trial_placement
   * - 47247fd
     - top
     - detailed placement
     - -4.86
     - -708.1
     - not run
     - not run
     - not run
     - die 17.2 mm2
     - trial_placement
   * - 48ce90d
     - lane
     - detailed placement
     - +0.04
     - 0
     - not run
     - not run
     - not run
     - 0.93 mm2, 57.0%
     - trial_placement

   * - df41604
     - lane
     - sign-off, after two ECO rounds
     - +0.163
     - 0
     - +0.045
     - 0
     - 0 (deck)
     - 3.08 mm2 of cells and macros, 80%
     - full_pass
   * - 41154aa
     - top
     - sign-off, after one ECO round
     - +0.34 (6,387 registers unclocked)
     - 0
     - +0.08
     - 0
     - 4 rail shorts
     - 16.4 mm2 of cells and lanes, 93%
     - full_pass
   * - 6776563 (RTL 9121e6d)
     - top
     - sign-off, after two ECO rounds
     - +0.223
     - 0
     - +0.083
     - 0
     - 0
     - 0.88 mm2 of cells; 17.7 mm2 die with the lanes
     - full_pass
   * - f11e58a (RTL 9121e6d)
     - lane
     - sign-off, after three ECO rounds (run "Lane 5")
     - +0.002
     - 0
     - +0.050
     - 0
     - 0
     - 1.08 mm2 of cells and 2.01 mm2 of macros, 80%
     - full_pass
   * - f11e58a (RTL 9121e6d)
     - top
     - sign-off, after three ECO rounds (run "Top 10")
     - +0.245
     - 0
     - +0.067
     - 0
     - 0
     - 0.89 mm2 of cells; 17.7 mm2 die with the lanes
     - full_pass
   * - 3bf91f8 (RTL 9121e6d, flow 4b8cc5f)
     - lane
     - sign-off, after three ECO rounds (run "Lane 6")
     - +0.067
     - 0
     - +0.054
     - 0
     - 0
     - 1.08 mm2 of cells and 2.01 mm2 of macros, 80%
     - full_pass
   * - 60bc21d (RTL 9121e6d)
     - top
     - sign-off, after four ECO rounds (run "Top 11")
     - +0.484
     - 0
     - +0.060
     - 0
     - 0
     - 0.90 mm2 of cells; 17.7 mm2 die with the lanes
     - full_pass
   * - 6a19d76 (RTL 9121e6d)
     - lane
     - placement, tree, global and detailed route (run "Outline 1")
     - +0.99 placed, +0.83 tree, -0.27 routed globally
     - 0
     - +0.09 at the tree
     - 0
     - 0 after detailed routing
     - 0.99 mm2 placed, 57.0%
     - outline_closure
   * - 6a19d76 (RTL 9121e6d)
     - top
     - placement, tree, global and detailed route (run "Outline 1")
     - +0.37 placed, +0.98 routed globally
     - 0
     - +0.10 at the tree
     - 0
     - 0 after detailed routing
     - 18.0 mm2 die with the lanes
     - outline_closure
   * - ba38440
     - lane
     - placement, tree, global route stopped with overflow (run "Closure 1")
     - +0.94 placed, +0.76 tree
     - 0
     - +0.03 at the tree
     - 38
     - not run
     - 0.578 placed, 3.856 mm2 die
     - closure_1
   * - a6576e8
     - lane
     - placement, tree, global route stopped with overflow (run "Closure 2")
     - +0.84 placed, +0.76 tree
     - 0
     - +0.10 at the tree
     - 43
     - not run
     - 0.574 placed, 3.856 mm2 die
     - closure_1
   * - a6576e8 and the lane's layer adjustments
     - lane
     - global route only, on run "Closure 2" after the tree (run "Closure 3")
     - +0.42 routed globally
     - 0
     - not run
     - 0
     - not run
     - 0.574 placed, 3.856 mm2 die
     - closure_3
   * - 0842f8a
     - lane
     - routed, three ECO rounds, sign-off (run "Closure 4")
     - +0.84 placed, +0.42 routed globally, +0.41 after the ECO
     - 0
     - +0.05 after the ECO
     - 0
     - 0 after detailed routing
     - 0.574 placed, 3.856 mm2 die
     - closure_4
   * - 6c8980b
     - top
     - routed (run "Closure 4"; placement and tree at 0842f8a)
     - +2.10 placed, +1.41 tree
     - 0
     - +0.10 at the tree
     - 0
     - 0 after detailed routing
     - 17.589 mm2 die with the lanes
     - closure_4
   * - c589987
     - lane
     - ECO rounds with the electrical mend on run "Closure 4"'s routing, sign-off (run "Closure 5", unfinished)
     - +0.44 before the ECO
     - 0
     - +0.05 after round 1
     - 0
     - not reported
     - 3.856 mm2 die
     - closure_4
   * - 0857015
     - lane
     - signed off (run "Closure 6", ``make signoff`` from a clean clone; sign-off at fa43aed)
     - +0.84 placed, +0.42 routed globally, +0.399 at sign-off
     - 0
     - +0.053 at sign-off
     - 0
     - 0
     - 1.052 mm2 cells, 3.856 mm2 die
     - closure_6
   * - 0857015
     - top
     - signed off (run "Closure 6", ``make signoff`` from a clean clone; sign-off at fa43aed)
     - +2.10 placed, +1.83 tree, +1.252 at sign-off
     - 0
     - +0.10 at the tree, +0.053 at sign-off
     - 0
     - 0
     - 0.905 mm2 cells, 17.589 mm2 die with the lanes
     - closure_6
   * - eb5bd01 (``v1.0``)
     - lane
     - signed off (run "Release 1.0 check", ``make signoff`` from a clean clone)
     - +0.399 at sign-off
     - 0
     - +0.053 at sign-off
     - 0
     - 0
     - 1.052 mm2 cells, 3.856 mm2 die
     - closure_6
   * - eb5bd01 (``v1.0``)
     - top
     - signed off (run "Release 1.0 check", ``make signoff`` from a clean clone)
     - +1.252 at sign-off
     - 0
     - +0.053 at sign-off
     - 0
     - 0
     - 0.905 mm2 cells, 17.589 mm2 die with the lanes
     - closure_6
   * - 77e2c62, patched once (working checkout)
     - lane
     - sign-off, SIGNOFF FAIL on one item (clock slew at typical), run "Trial 1.1"
     - +0.408 at sign-off
     - 0
     - +0.055 at sign-off
     - 0
     - 0
     - 1.059 mm2 cells, 3.856 mm2 die
     - trial_1_1
   * - c50f5d0 (working checkout)
     - top
     - ECO rounds, sign-off checks in parts (DRC unfinished), run "Trial 1.1"
     - +0.964 at sign-off
     - 0
     - +0.053 at sign-off
     - 0
     - not finished
     - 0.913 mm2 cells, 17.589 mm2 die with the lanes
     - trial_1_1
   * - e6b322c, moved to b33df8e before any view step (clean clone)
     - lane
     - sign-off, SIGNOFF FAIL on one item (port-register skew at slow, 0.513 ns), run "Candidate 1.1"
     - +0.257 at sign-off
     - 0
     - +0.045 at sign-off
     - 0
     - 0
     - 1.059 mm2 cells, 3.856 mm2 die
     - candidate_1_1
   * - e6b322c, moved to b33df8e (clean clone)
     - top
     - ECO round 3, stopped by an OpenROAD crash, run "Candidate 1.1"
     - -0.351 at sign-off's extraction before round 3
     - not taken
     - +0.15 at sign-off's extraction before round 3
     - 0
     - 0 after detailed routing
     - not taken
     - candidate_1_1
   * - 869b82d on run "Candidate 1.1"'s build (lane round 3, top rounds 2 and 3 again)
     - lane
     - ECO round 3, sign-off's timing groups
     - +0.255 at sign-off
     - 0
     - +0.045 at sign-off
     - 0
     - not run
     - not taken
     - candidate_1_1
   * - 869b82d on run "Candidate 1.1"'s build
     - top
     - ECO rounds 2 and 3, sign-off's timing groups
     - +0.521 at sign-off
     - 0
     - +0.150 at sign-off
     - 0
     - not run
     - not taken
     - candidate_1_1
   * - d266e40 (working checkout)
     - lane
     - routing, sign-off's timing groups (no ECO)
     - -2.939 in shift, ``scan_en`` to a scan enable
     - -367.2 in shift
     - +0.018 at sign-off
     - 0
     - not run
     - not taken
     - mend_1
   * - 7211f3b (working checkout)
     - lane
     - global routing, stopped (GRT-0116)
     - +0.65 after the tree
     - 0
     - +0.10 after the tree
     - 809
     - not run
     - not taken
     - mend_1
   * - f4726ce (working checkout, four threads)
     - lane
     - global routing (detailed routing not finished in the record)
     - +0.388 at global route
     - 0
     - not taken
     - 0
     - not run
     - not taken
     - mend_1
   * - d7be696 (clean clone, moved from 5ff51e7 in the top's tree step)
     - lane
     - signed off (run "Mend 2", ``make signoff``)
     - +0.86 placed, +0.388 routed globally, +0.254 at sign-off
     - 0
     - +0.10 at the tree, +0.060 at sign-off
     - 0
     - 0
     - 1.080 mm2 cells, 3.856 mm2 die
     - mend_2
   * - d7be696 (clean clone)
     - top
     - sign-off failed (crossings in shift, entries added since) and killed for want of memory in DRC (run "Mend 2"); a second sign-off run passed 25 checks, mutants and DRC not ended
     - +1.98 placed, +1.35 tree, +0.601 on sign-off's extraction (fill-bound check) at sign-off
     - 0
     - +0.09 at the tree, +0.150 on the same at sign-off
     - 0
     - 0 after detailed routing; sign-off's DRC not ended
     - 0.928 mm2 cells (flow report), 17.589 mm2 die with the lanes
     - mend_2
   * - 5f15a11 (clean clone)
     - lane
     - global routing stopped (GRT-0116, 6 overflows after 30 rounds; run "Mend 3")
     - +0.86 placed, +0.68 tree
     - 0
     - +0.10 at the tree
     - 6
     - not run
     - not run
     - mend_3
   * - 09f33f1 (the same clone, moved at global routing)
     - lane
     - signed off (run "Mend 3", ``make signoff``)
     - +0.86 placed, +0.68 tree, +0.253 at sign-off
     - 0
     - +0.10 at the tree, +0.055 at sign-off
     - 0 (after 54 rounds)
     - 0
     - 1.082 mm2 cells, 3.856 mm2 die
     - mend_3
   * - 09f33f1 (the same clone)
     - top
     - signed off (run "Mend 3", ``make signoff``)
     - +0.99 placed, +0.16 tree, +1.136 at sign-off
     - 0
     - +0.10 at the tree, +0.150 at sign-off
     - 0
     - 0, density included
     - 0.928 mm2 cells, 17.589 mm2 die with the lanes
     - mend_3
   * - e7d2a40 (clean clone)
     - lane
     - global routing stopped (GRT-0230 after 60 rounds, then GRT-0116 with 63 overflows; run "Mend 4")
     - +0.80 placed, +0.59 tree
     - 0
     - +0.10 at the tree
     - 63
     - not run
     - not run
     - mend_4
   * - 7fd7f9c (the same clone, moved at global routing)
     - lane
     - SIGNOFF PASS (run "Mend 4", ``make signoff``)
     - +0.80 placed, +0.59 tree, +0.575 at sign-off
     - 0
     - +0.10 at the tree, +0.045 at sign-off
     - 0 (after 5 rounds)
     - 0
     - 1.090 mm2 cells, 3.856 mm2 die
     - mend_4
   * - d3fa560 (the same clone, moved before the top's tree stage)
     - top
     - SIGNOFF FAIL on ``rtl`` alone (run "Mend 4", ``make signoff``)
     - -0.96 placed (``u_lane2/scan_en``), -1.66 tree, +0.627 at sign-off
     - -1.64 placed, -4.82 tree
     - +0.10 at the tree, +0.150 at sign-off
     - 0 (after 4 rounds)
     - 0, density included
     - 0.930 mm2 cells, 17.589 mm2 die with the lanes
     - mend_4
   * - 0bf3f77 (clean clone), moved to 2aea9a8 before the ECO rounds
     - lane
     - SIGNOFF FAIL on ``slack`` alone, hold at one SRAM input after the third ECO round (run "Mend 5", ``make signoff``)
     - +0.80 placed, +0.59 tree, +0.607 at sign-off
     - 0
     - +0.10 at the tree, -0.0352 at sign-off
     - 0 (after 4 extra rounds)
     - 0
     - 1.090 mm2 cells, 3.856 mm2 die
     - mend_5
   * - 928e492 (a copy of that build, fourth ECO round only)
     - lane
     - SIGNOFF PASS (run "Mend 5", ``make signoff-lane``)
     - +0.607 at sign-off
     - 0
     - +0.040 at sign-off
     - as above
     - 0
     - 1.090 mm2 cells, 3.856 mm2 die
     - mend_5
   * - 2aea9a8 (the clone of the first lane row)
     - top
     - SIGNOFF FAIL on ``levels`` alone, on the lane of the third ECO round (run "Mend 5", ``make signoff``)
     - -0.08 placed, -0.83 tree, +1.250 at sign-off
     - -0.08 placed, -1.41 tree
     - +0.09 at the tree, +0.150 at sign-off
     - 0 (after 4 extra rounds)
     - 0, density included
     - 0.929 mm2 cells, 17.589 mm2 die with the lanes
     - mend_5
   * - 3b1a40c (clean clone), moved to 0b4f878 before any sign-off step
     - lane
     - SIGNOFF PASS (run "Mend 6", ``make signoff``)
     - +0.80 placed, +0.59 tree, +0.607 at sign-off
     - 0
     - +0.10 at the tree, +0.040 at sign-off
     - 0 (after 4 extra rounds)
     - 0
     - 1.090 mm2 cells, 3.856 mm2 die
     - mend_6
   * - the same clone
     - top
     - SIGNOFF PASS (run "Mend 6", ``make signoff``)
     - -2.29 placed (``u_lane0/scan_en``), -3.05 tree, +0.879 at sign-off
     - -12.07 placed
     - +0.10 at the tree, +0.150 at sign-off
     - 0 (after 1 extra round)
     - 0, density included
     - 0.934 mm2 cells, 17.589 mm2 die with the lanes
     - mend_6

The first synthesis, with cell counts by unit and the choice of
``SCAN_OFFSETS``, is recorded in first_synthesis.
