Runs "Closure 1" and "Closure 2"
================================

The first full build on the RTL after the freeze (five commits, specification,
RTL freeze and outline) and the outline derived again from it. ``make signoff``
ran from a clean checkout of ba38440 at the committed thread counts (seven for
the lane). The lane was placed, given its tree and routed globally, and global
routing stopped with overflow, so no level reached detailed routing or sign-off.
The top was not started. Every figure below is an estimate of its stage, at the
slow corner.

The lane's first floorplan, at the outline declared for the frozen RTL
(2,086.56 um tall), failed the floorplan check at 49.3% utilization, because the
fixed RTL synthesizes 5.0% less standard-cell area (37,351 logic cells against
40,023). The outline was derived again at ba38440 (2,037.42 um, 537 rows, band
736.5 um) and the run started over.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (slow corner)
     - Run "Outline 1" lane (frozen RTL)
     - Run "Closure 1" lane
   * - Die, band
     - 1,892.64 x 2,086.56 um, 785.6 um
     - 1,892.64 x 2,037.42 um, 736.5 um
   * - Utilization at the floorplan, placed
     - 0.518, 0.570
     - 0.520, 0.578
   * - Floorplan check
     - 40 passed
     - 40 passed
   * - Longest scan net between flops
     - 333.3 um
     - 330.5 um, none spanning a bank
   * - Placement margin, endpoints under it before repair
     - 1.55 ns
     - 1.95 ns, 3,898
   * - WNS and TNS after placement repair
     - +0.99 ns
     - +0.94 ns, 0
   * - Weak drivers sized and buffered at placement
     - not in that flow
     - 1,389 and 102 (4,271 um2)
   * - WNS after the tree, hold
     - +0.83 ns, +0.09 ns
     - +0.76 ns, +0.03 ns, 177 hold cells
   * - Banks ahead of their capture registers (tree stage)
     - one shared tap a row (bank 3 0.66 ns late at sign-off's extraction)
     - 0.23 to 0.29 ns, each bank on its own buffer
   * - Global routing demand, usage Metal2 to Metal5
     - 692,042 units; 67.0, 64.0, 40.3, 42.4%
     - 677,168 units; 64.7, 67.0, 41.2, 44.7%
   * - Global routing overflow
     - none
     - 38 (Metal3 16, Metal5 18, Metal2 and Metal4 2 each), at most 1 a tile
   * - Placement step
     - not recorded
     - 1:29:15 at seven threads, 80 minutes of it in repair's first pass

The bank leads are the tree stage's estimate (flow message FLW-0963): capture
registers at 2.98 to 3.01 ns, bank clock pins at 2.70 to 2.78 ns through their
own buffers. Run "Outline 1" is recorded in ``outline_closure``.

Global routing overflow
-----------------------

All 35 overflowed tiles lie at the lane's centre, by the table SRAM
(x 828.0 to 1,064.8 um, y 1,195.6 to 1,366.9 um, its keep-out up to the band's
north edge at 1,386.9 um): 29 along its east edge and below it (x 1,036 to
1,112 um, y 745 to 1,415 um, 8 of them above the band's north edge), 5 at its
west edge and 1 in the band below it. Each has one track more demand than supply, on the
combined horizontal layers. The congestion report lists the bank 3 read data,
the decoder's table build and bit reader, and the copy engine among their nets.
The ring nets cross the lane horizontally, and beside the table only the band
below it is open on Metal3, since the table and its keep-out reach the north
halo. The band is 49 um lower than on run "Outline 1", so that passage is 9%
narrower, while the demand is 2% lower. The routability-driven placer saw
overflow on over half its tiles at every iteration and raised its target
density to 0.66, so it could not pick out the centre.

Not decided here: whether the table moves off the north halo, so that ring
nets pass it on both sides, or the band keeps the frozen height at 50.5%
utilization of the fixed RTL. Either is judged at global routing before the
next full run.

Placement repair time
---------------------

Placement repair took 80 of the placement step's 89 minutes, in its first pass,
almost all of it in the buffer-removal move's slew estimate, which walks every
fanout cone behind each candidate buffer (stack samples of the running step).
That pass removed no buffer. The same script without the move, run on the same
placed database in a session of its own at four threads, gave exactly the same
counts (487 resized and 297 inserted with 526 endpoints left, then 146 resized
and 423 left after the second pass, then 1,389 sized and 102 buffered) in
7 minutes, so the first pass now leaves the move out (392d6f7). Run "Closure 1"
ran before that change.

Not run
-------

Detailed routing, the ECO rounds, the lane's views, the top and both sign-off
runs. The layout picture of the placed lane is ``closure_lane_place.png``.

.. image:: closure_lane_place.png

Table SRAM at the band's middle (run "Closure 2")
--------------------------------------------------

The lane was placed again from synthesis, given its tree and routed globally at
four threads in a build of its own, on main's flow with the table SRAM moved to
the middle of the band and given a keep-out all round (a6576e8), so that no bank
pin lies under it. The placement step, with the repair's first pass now without
buffer removal, took 3:28.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (slow corner)
     - Run "Closure 1"
     - Run "Closure 2"
   * - Table SRAM (lower left), keep-out
     - (828.00, 1,195.60) um, to the band's north edge
     - (828.00, 923.04) um, 20 um all round
   * - Utilization at the floorplan, placed
     - 0.520, 0.578
     - 0.522, 0.574
   * - WNS and TNS after placement repair
     - +0.94 ns, 0
     - +0.84 ns, 0
   * - WNS after the tree, hold
     - +0.76 ns, +0.03 ns, 177 hold cells
     - +0.76 ns, +0.10 ns, 107 hold cells
   * - Longest scan net between flops
     - 330.5 um
     - 318.2 um
   * - Global routing demand, usage Metal2 to Metal5
     - 677,168 units; 64.7, 67.0, 41.2, 44.7%
     - 593,584 units; 58.8, 59.9, 33.8, 39.7%
   * - Global routing wire length
     - 6,205,701 um
     - 5,484,650 um
   * - Global routing overflow
     - 38, by the table SRAM
     - 43 (Metal2 20, Metal3 11, Metal4 9, Metal5 3), at the south-east corner

The overflow at the table is gone, and the demand fell by 12%. All 39 tiles
that now overflow lie at the south-east corner of the band, x 1,724 to
1,868 um and y 587 to 644 um: over the east end of the south-east bank's pin
row, the keep-out between that bank and its column, and the column where it
joins the band. The layout picture shows the band full and the columns' far
ends empty, so the placer keeps the column's cells near the band, and the
lowest east ring pins, the bank's last pins and the column's logic meet in
that corner. The fix for it is open. Global routing still stops with overflow,
so neither run reached detailed routing.

.. image:: closure_2_lane_place.png
