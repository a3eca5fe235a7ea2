Trial placement of both levels
==============================

Both levels were built from a clean clone of commit 47247fd with
``make lane-place top-place`` (four threads a level). The lane was synthesized
by the flow, placed on its floorplan with scan flops swapped in and stitched,
and its views were written from the placed database. The top was then placed on
those views, so its figures are estimates: the lanes have no clock tree yet and
the clocks are ideal at both levels.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure (slow corner, ideal clocks)
     - ``infl_lane``
     - ``infl``
   * - Die
     - 1628.64 x 2336.04 um
     - 7231.68 x 2373.84 um (3.0:1)
   * - Utilization over the core less macros and halos
     - 0.522 at the floorplan, 0.578 placed
     - not measured
   * - WNS, TNS
     - -2.14 ns, -654.6 ns
     - -4.86 ns, -708.1 ns
   * - Setup endpoints violated
     - 489
     - 439
   * - Channels between lanes
     -
     - 39.84 um
   * - Floorplan check
     - 37 passed, 0 failed
     - 34 passed, 0 failed

The goal for this stage is a WNS no worse than -0.59 ns (5% of the period). Neither
level meets it.

Cause
-----

In the lane, the worst paths started at the capture's ``last_index`` and went
through the input reader into the copy engine's command queue and into lane
control, about 57 logic levels, of which 40 were repair buffers::

    Startpoint: u_capture/last_index[0]$_DFFE_PN0P_
    Endpoint: u_copy/u_commands/entries[111]$_DFFE_PN0P_
    wns max -2.14

The capture now loads its available word count a cycle ahead, and the resolver
registers its wide compares in a load state (commit 48ce90d). With zero wires
the capture-to-control path falls from 43 to 22 cells. The lane placed on that
commit (a clean clone, ``make early`` at four threads) met setup after
detailed placement::

    wns max 0.00
    tns max 0.00
    worst slack max 0.04
    setup violation count 0

.. list-table:: Lane before and after commit 48ce90d
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 47247fd
     - 48ce90d
   * - WNS, TNS
     - -2.14 ns, -654.6 ns
     - +0.04 ns, 0 ns
   * - Setup endpoints violated
     - 489
     - 0
   * - Utilization placed
     - 0.578
     - 0.570

In the top, the worst path is a recovery check on the reset of the east region.
The last reset stage drives every register of the resolver and merger through a
chain of drive-1 buffers that placement repair built, 8.2 ns from the flop to the
farthest reset pin::

    Startpoint: u_reset/east_q$_DFF_PN0_
    Endpoint: u_resolver/u_engine/pack_data[17]$_DFFE_PN0P_ (recovery check)
    wns max -4.86

The reset fans out to about 6,000 flops. The fix that follows is to replicate the
last reset stage by region and to buffer each copy as a tree, not a chain.

Not run
-------

Clock trees, routing, hold repair, extraction and sign-off timing were not run on
either level. The lane's hold figures at placement (7 violations) come from ideal
clocks and mean nothing yet.
