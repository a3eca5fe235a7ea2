Outline at closure, first attempt
=================================

The lane was given a column of rows, 122 um wide, beside its banks on the west
and east edges, and the top was derived from it (specification, Outline at
closure). Both levels were built on the frozen RTL (9121e6d) with the flow of
commits 9c88b49 to 6a19d76, at six threads for placement and the top, four for
the lane's tree, routing and views, to judge the shape before any full run. The
lane was placed, given its tree and routed globally and in detail. Its views
were written from the tree stage (``LANE_ABSTRACT_SOURCE=4_cts``), and the top
was placed on them, given its tree and routed globally. The layer tables are
those fitted on runs "Lane 5" and "Top 10", so every figure before extraction
is an estimate.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (slow corner)
     - Frozen outline, runs "Lane 6" and "Top 11"
     - Reshaped lane
     - Reshaped top
   * - Die
     - lane 1,628.64 x 2,388.96 um; top 7,313.76 x 2,426.76 um
     - 1,892.64 x 2,086.56 um (3.949 mm2)
     - 8,475.84 x 2,124.36 um (18.006 mm2)
   * - Top aspect ratio
     - 3.01:1
     -
     - 3.99:1
   * - Utilization at the floorplan, placed
     - 0.528, 0.577
     - 0.518, 0.570
     -
   * - WNS after placement repair
     - lane +0.99 ns, top +1.06 ns
     - +0.99 ns (``rst_n`` recovery)
     - +0.37 ns (``m_axis_tready`` to ``u_merger/busy``)
   * - WNS after the tree
     - lane +0.79 ns
     - +0.83 ns
     - -0.23 ns before global-route repair
   * - Global routing overflow
     - none at either level
     - none
     - none
   * - Global routing usage, Metal2 to Metal5
     - lane 67.9, 57.7, 37.1, 32.4%; top 54.8, 38.9, 25.0, 4.9%
     - 67.0, 64.0, 40.3, 42.4%
     - 51.9, 42.0, 22.9, 6.7%
   * - WNS after global-route repair
     - lane +0.355 ns
     - -0.271 ns (bank 2 read)
     - +0.98 ns
   * - Longest scan net between flops
     - 342.4 um
     - 333.3 um, none spanning a bank
     -
   * - Floorplan check
     - lane 40 passed; top 36 passed, 1 failed (aspect 3.01:1)
     - 40 passed, 0 failed
     - 37 passed, 0 failed

The lane's ring ports keep wide slack at placement: 3.01 ns from the west and
east inputs (to ``u_drain/u_crc``) and 4.78 ns to the outputs, against a port
budget of 6.0 ns. Its worst internal path at placement is the bank read into
``u_store/bank_data`` at +1.28 ns. The band now carries 16% more wire demand at
global routing (692,042 against 594,470 units), since the ring nets cross a
lane 16% wider, and the columns hold cells up to their density limit, as the
layout picture shows.

.. image:: outline_lane_place.png

.. image:: outline_top_place.png

Findings
--------

The first top placement read views written from the placed lane, and its repair
started at -2.43 ns and ended at -0.67 ns, on the resolver's engine. Those views
carry the lane's unbuffered clock (13.2 pF on ``clk``) and the loads of input
ports that placement had not yet buffered (up to 0.11 pF on ``w_bc`` and
``e_mw`` pins, against 0.003 pF routed), so the top's repair saw 586 capacitance
violations and buffered the resolver's nets to the lanes. With views from the
lane's tree stage the pins are back to 0.004 to 0.19 pF, the repair starts at
+0.24 ns and ends at +0.37 ns. The top is judged on tree-stage or routed views
only; the early check in CI still reads the placed views, which serve its
constraint checks.

The lane's bank 2 read path loses 0.6 ns from placement to global routing. The
tree stage put bank 2's clock 0.16 ns ahead of its capture registers (the bar
asks for 0.25 ns), and at global routing the registers' branch estimates
0.46 ns faster while the bank's delay chain does not move, so the bank reads
0.32 ns after its registers. Its ``A_DOUT[62]`` then runs 430 um east and back
through nine repeaters to ``u_store/bank_data[190]``. The timing ECO rounds
repair such paths on the extraction, but the stage loss counts against the
global-route margin.

The top's tree now gives the 14 status registers that the placer puts in
channel 0 (``u_merger/bytes_out``, ``bytes_west``, ``busy_west`` and their
neighbours) a root of their own, fed from the spine's split below the channel
and delayed with 22 buffers to the lanes' latency. At the tree stage they
arrive within 0.21 ns of the mean at the slow corner and 0.27 ns at the fast
one (bar 0.50 ns), where run "Top 11" needed its fourth ECO round.

The flow put 1,720 antenna diodes in the lane (its input ports and the banks'
and table's inputs) and 4,695 at the top (the lanes' inputs and the gates that
lane outputs drive), before global routing. The router's own repair then added
326 diodes in the lane, against 268 on run "Lane 6".

After detailed routing the lane read -1.27 ns on sign-off's extraction, again
at the bank read into ``u_store/bank_data[190]``, and 252 hold misses, which
the first ECO round mended with 628 hold buffers. The tree builder had given
the two banks of each row one delay chain, and the bank clock step moved both
banks of a row to the same tap. On the north row that tap's buffer stands at
(947, 1196) um and its wire reaches the banks' clock pins at (534, 1456) and
(1348, 1456) um, 660 um each way::

    u_store/g_bank[3].u_sram/u_macro/A_CLK  slew 1.29 ns
    clock network delay (propagated)        3.19 ns at the bank, 2.53 ns at its capture register

So bank 3 took its clock 0.66 ns after its capture registers, not 0.25 ns
before. Each bank now gets a buffer of its own beside its clock pin, fed from
the tap (commit a52ead7). Tried on this run's tree-stage database, the four
buffers stand 21 um from their pins, and the banks lead their capture
registers by 0.21 to 0.25 ns at the estimate.

Not run
-------

The lane's ECO rounds went on with the shared taps, and their figures are not
recorded here. The sign-off command and the strict antenna check did not run
on this layout. The layer tables and stage margins were not refitted on it.
A second lane, run "Outline 2", is built with the bank clock buffers, the layer
tables refitted on OpenRCX's segments and the measured via resistance.
