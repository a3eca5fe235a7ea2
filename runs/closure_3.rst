Run "Closure 3": global routing of run "Closure 2" at the lane's own layer adjustments
======================================================================================

Run "Closure 2" (a6576e8) stopped at global routing with 43 overflows in 39
tiles of 7.2 um, each over by one or two tracks, at x 1,721 to 1,872 um and
y 583 to 648 um. This run repeated only the global-routing step, on that run's
database after the tree, at four threads, with the layer adjustments of the
lane changed; nothing else changed.

Cause
-----

The congestion report names two groups of tiles:

- x 1,764 to 1,872 um, y 612 to 633 um: the top of the south-east column, just
  under the band, 17 vertical tracks a tile, one over. Every wire between the
  band and the column's logic crosses here: the column is 122 um wide and its
  keep-out beside bank 1 another 20 um, so the neck is 146 um, about 20 tiles.
- x 1,721 to 1,742 um, y 583 to 626 um: tiles over bank 1's north-east corner,
  whose obstructions leave no capacity, into which the router pushed
  one or two wires when the neck was full.

On the database after the tree the south-east column holds 1,679 cells, 1,542 of
them the decoder's, with 307 nets crossing its edge. The other columns hold 588
to 1,674 cells and have 113 to 195 crossing nets. The south-east column is the
one that the decoder spills into, since the table SRAM sits at the band's middle
and the band is full.

The global router kept back 65% of Metal2 and 50% of Metal3 for the detailed
router's pin access at both levels (derived platform, route adjustments). That
reserve is what the neck lacked: with Metal4 at 85% of its tracks, a tile had
5.25 Metal2 and 12.75 Metal4 tracks.

Change
------

The lane keeps back 55% of Metal2 and 45% of Metal3; the top keeps its table
(``flow/platform/derive_platform.py``, ``ROUTE_ADJUSTMENTS`` by level). Global
routing reads the level's own row and stops if there is none.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global routing of the lane (database after the tree of run "Closure 2")
     - Metal2 0.65, Metal3 0.50 (run "Closure 2")
     - Metal2 0.55, Metal3 0.45 (run "Closure 3")
   * - Overflow
     - 43 (Metal2 20, Metal3 11, Metal4 9, Metal5 3)
     - none
   * - Demand, units
     - 593,584
     - 585,712
   * - Usage of the derated capacity, Metal2 to Metal5
     - 58.8, 59.9, 33.8, 39.7%
     - 58.9, 57.6, 28.8, 36.1%
   * - Worst slack after the repair at global routing (estimate)
     - not reached
     - +0.422 ns
   * - Time of the step, four threads
     - not recorded
     - 691 s

The share of each thin layer in use stays as it was, so the detailed router
finds about the same density of wires; it gets more tracks in absolute terms.
Metal2 0.60 with Metal3 at 0.50 left 21 overflows in the same place, so both
layers take the change. Detailed routing did not run on this database: the
full run from a clean checkout routes the lane with this setting.
