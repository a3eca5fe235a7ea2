Run "Closure 4": the first full build on the reshaped outline to detailed routing
=================================================================================

``make -j2 signoff`` ran from a clean checkout of 0842f8a in a build folder of
its own, with nothing else on the machine, at the committed thread counts
(seven for each level's flow, eight for sign-off). With ``-j2`` the top's
synthesis and placement run beside the lane's ECO rounds and sign-off, which
they do not depend on.

The top stopped at global routing (below). Its fix (6c8980b) changes only the
top's global-routing hook, so the same checkout was moved to 6c8980b and
``make -j2 signoff`` ran again in it: make remade only the stages whose inputs
had changed, the top from global routing on, and kept the lane's stages. The
lane's figures below are therefore of 0842f8a, and the top's from global
routing on are of 6c8980b. This is not the single clean run that the closure
asks for.

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (slow corner)
     - Run "Closure 2"
     - Run "Closure 4"
   * - Die, utilization at the floorplan
     - 1,892.64 x 2,037.42 um, 0.522
     - the same
   * - WNS and TNS after placement repair (estimate)
     - +0.84 ns, 0
     - +0.84 ns, 0
   * - Weak drivers sized and buffered at placement, after the tree
     - not recorded
     - 1,536 and 168; 121 and 6
   * - WNS after the tree, hold (estimate)
     - +0.76 ns, +0.10 ns, 107 hold cells
     - +0.76 ns, +0.10 ns, 107 hold cells
   * - Banks ahead of their capture registers at the tree stage (FLW-0963)
     - not recorded
     - 0.16 to 0.28 ns (bank 0 0.280, bank 1 0.216, bank 2 0.164, bank 3 0.278)
   * - Global routing overflow, wirelength
     - 43, 5.48 m
     - none, 5.42 m (layer adjustments of run "Closure 3")
   * - WNS after the repair at global routing (estimate)
     - not reached
     - +0.422 ns
   * - Detailed routing
     - not run
     - 0 violations after 5 passes, 47 minutes at seven threads
   * - Setup and hold on sign-off's extraction before the ECO
     - not recorded
     - +0.44 ns, +0.04 ns
   * - ECO rounds
     - not recorded
     - 26 table outputs buffered, 5 bank input drivers strengthened and 5 hold
       cells in round 1 (349 nets rerouted); 1 driver and 1 hold cell in round 2
       (29 nets); nothing in round 3
   * - Setup and hold after the ECO (sign-off extraction)
     - not recorded
     - +0.41 ns, +0.05 ns
   * - Longest scan net between flops
     - 318.2 um
     - 318.2 um, none spanning a bank

The placement, tree and global route of run "Closure 4" repeat those of runs
"Closure 2" and "Closure 3" exactly (same slack, same global-routing report),
although this run placed at seven threads and those at four.

The lane's layout after routing, filler and its ECO rounds
(``infl_lane_route.png``): the band and the column necks carry the wiring,
the columns' far ends beside the banks stay nearly empty.

.. image:: infl_lane_route.png

Own checks on the lane's final database
---------------------------------------

``make physical-lane`` ran on the lane's final database while the top was
still in its ECO rounds:

- clock tree: PASS at three corners (1,766 sg13g2_buf_16, 4 sg13g2_buf_8 and 2
  clock gates; banks ahead of their capture registers at every corner);
- layer RC: PASS on this one database, the table within 0.2% of OpenRCX's
  segments in R on every layer, and in C Metal2 -3.3%, Metal3 -3.8%, Metal4
  +0.5% and Metal5 -3.2% (bar 5%);
- stage margins on the worst 500 endpoints: PASS, placement lost at most
  1.369 ns against its 1.95 ns, the tree 0.394 ns against 0.50 ns and global
  routing 0.044 ns against 0.15 ns (worst endpoints in the bit reader's window
  and a bank's read data).

Top: global routing stopped by detailed placement
-------------------------------------------------

The top placed and built its tree, and global routing had no overflow. The
repair after it inserted 11 buffers in 9 nets, and detailed placement could
not place one of them (DPL-0036, ``wire20907``). It buffered ``merger_busy``,
which the placement repair had carried from the merger in the east region
through the channels; its hop from the channel between lanes 2 and 3 to the
east region was routed up the channel and along the die's north edge, in the
3.78 um strip above lane 3 where there are no rows, and the repair's buffer
went to the corner of that route at (7,578.72, 2,071.44) um, more than 500
sites and 100 rows from any row.

The top's global-routing hook now blocks signal routing in that strip above
each lane (``flow/scripts/top_grt.tcl``, 6c8980b). On the same database after
the tree, the route takes the south corridor, the buffer lands there at
(7,867.68, 26.46) um and all 14 repair buffers place. With that change the
top was routed globally with no overflow (demand 353,984 units; Metal2 53.8%,
Metal3 38.2%, Metal4 22.5%, Metal5 4.5%, TopMetal1 1.0%, 3.59 m) and in detail
with no violation (34 minutes).

Lane sign-off
-------------

The lane's sign-off ran whole on its final database (0842f8a), in 86 minutes, DRC
the last check to finish: **SIGNOFF FAIL**, 27 checks passed, ``electrical`` and
``record`` failed, and lock, frozen, rebuilt, levels and faults were not
applicable (lock because the checkout sat outside the project's folder).
Setup +0.409 ns and hold +0.053 ns over both modes and all corners, power
64.7 mW, 43,332 cells in the size check's count, coverage of lines and
branches 98.5% by the design's own runs.

- ``record``: 12 of 17; cell area, power, setup slack, synthesized cells and
  timed endpoints moved more than 2% from ``runs/signoff.csv``, which holds run
  "Lane 6" on the frozen RTL and outline. The record is renewed with
  ``--record`` on the run that closes.
- ``electrical``: 17 of 19; u_control's and2_1 on ``boundary_error`` at
  308.7 fF against 300 fF at the slow corner, in both modes. The ECO's
  repair_design works on wire-load models (EST-0027) and did not see the wire.
  The command counts the edge diodes as capacitance, not as fanout, so the
  fanout buffer with eight loads and a diode is not a miss.
- ``mutants``: 26 of 30 (86.7%) and 19 of 20 in control, by the design's own
  twelve runs, since ``test=errors`` ends with the case ``large_error_end``.
  Survivors 0, 7, 14 and 20, and 92 in control.

The ECO now mends the pins that the timer lists on the extraction
(c589987). On this database, before rerouting, it sized the gate to and2_2 and
moved four of the fanout buffer's loads behind a buffer, and the timer listed
none. The lane's ECO rounds and sign-off run again on c589987 as run
"Closure 5".

Top
---

The top (6c8980b): setup +2.10 ns after placement and +1.41 ns, hold +0.10 ns
after the tree (estimates), 229 hold cells, 3,826 edge diodes before global
routing. On sign-off's extraction before the ECO, setup +1.24 ns and hold
-0.06 ns; round 1 added 104 hold cells (hold +0.05 ns, 277 nets rerouted),
round 2 rerouted 8 nets and round 3 added 1 hold cell (11 nets), leaving setup
+1.24 ns and hold +0.05 ns. Its sign-off runs after the lane's, since its
levels check reads the lane's report.

Own checks on the top's final database
--------------------------------------

``make physical-top`` ran on the top's final database while the lane's
sign-off was running and before the top's:

- clock tree: FAIL on one item. At the slow corner lane 1's clock pin plus the
  lane's own tree (mean of the view's early and late paths, 2.608 ns) arrives
  +0.516 ns from the mean of the top's 6,395 registers (bar 0.50 ns); lanes 0,
  2 and 3 at +0.487, +0.412 and +0.383 ns. Fast corner +0.343 ns at worst,
  typical +0.422 ns. The tree script balanced the regions to the lanes at the
  tree stage (lane registers at 6.114 ns, regions from 5.48 and 5.73 to
  6.14 ns, estimates), but on the extraction the regions' registers arrive at
  4.70 ns on average and the lanes' at 5.08 to 5.21 ns: the estimate overstates
  the regions' trees more than the spine's branches to the lanes. On run "Top
  11" the worst was 0.38 ns.
- layer RC: FAIL on two layers of this one database, C of ``Metal4`` +5.1% and
  of ``TopMetal1`` +5.8% (40 nets, 6.3 mm) against OpenRCX; R within 0.4%, and
  ``Metal2``, ``Metal3`` and ``Metal5`` C within 3.4%. The table was fitted on
  runs "Top 10" and "Top 11" on the old outline.
- stage margins on the worst 500 endpoints: PASS, placement lost at most
  1.095 ns against 1.95 ns, the tree 0.170 ns against 1.10 ns and global
  routing 0.190 ns against 0.90 ns (worst endpoints in the merger's carry
  register).
- scan shift (``make scan-shift``): PASS, the lane's 2 chains and the top's
  11 chains shift through on both final databases.
- strict antennas on the top's final GDS (``make antenna-strict``, 55 minutes):
  PASS, worst cumulative ratio 200.9 against the bar of 220, 2 gate shapes
  over the kit's 200 (run "Top 11": 228.8 on 4 shapes), with the edge diodes.

Flat timing and the four-state run were not run on these databases.

Top sign-off
------------

``make -j2 signoff`` stopped when the lane's sign-off failed, before the top's.
The top's whole sign-off then ran alone (``signoff run signoff/infl.toml -j 8``
in the same checkout at 6c8980b, into its default folder, where its levels
check reads the lane's failed report). At the time of this record it had
passed design, size, structure, equiv, antenna, placement, bench (16 of 16),
crossings, parasitics, slack (39 of 39), grid, corners, macros, clocks,
constrained, exceptions, sdc, coverage, routing, gatesim, power, ir, lvs and
mutants (27 of 30 and 14 of 20 in control, by the design's own runs) and rtl,
and failed ``electrical`` on 9 of 19 items:

- one net, a hop of ``merger_busy`` across lane 3 from the east region to the
  channel between lanes 2 and 3 through the south corridor (2.3 mm), driven by
  ``wire21049``, an ``sg13g2_buf_1`` from the repair at global routing: 660 fF
  against its 300 fF at the slow corner, and 4.4 ns of slew at its four loads
  (limit 2.51 ns).

On that database, with the sign-off extraction, the ECO's electrical mend as
changed at a74f980 sizes the buffer to ``sg13g2_buf_4`` in two steps and the
timer then lists no capacitance, slew or fanout miss (the ECO was not run
again). DRC, levels, goals and record had not reported.

Run "Closure 5": the lane's ECO rounds and sign-off on c589987
---------------------------------------------------------------

In a build of its own, the lane's databases of run "Closure 4" up to routing
were kept and ``make signoff-lane`` ran the three ECO rounds with the
electrical mend and the lane's sign-off. Round 1 sized ``u_control/_2954_`` to
``sg13g2_and2_2`` (356 nets rerouted, setup +0.44 ns, hold +0.05 ns), rounds 2
and 3 rerouted 54 and 2 nets. At the time of this record the sign-off had
passed every check that had reported, ``electrical`` among them (19 of 19):
design, size, structure, crossings, antenna, placement, parasitics, grid,
equiv, slack (42 of 42), corners, routing, bench, macros, exceptions,
constrained, clocks, sdc, power, coverage, lvs, gatesim, ir, mutants and rtl.
DRC, levels, goals and record had not reported when the session closed; record
will fail until the figures are renewed with ``--record``.
