Stage margins and weak drivers
==============================

On runs "Lane 6" and "Top 11" the own stage-margin check failed at both levels.
Its report on the lane read:

.. code-block:: text

    stage   matched   median     90th    worst   margin  worst endpoint
    place  500/500    +0.425   +0.970   +1.225    1.550  u_copy/u_writes/entries[134]$_DFFE_PN0P_/D
      cts  500/500    +0.197   +0.405   +0.976    0.700  u_copy/u_writes/entries[134]$_DFFE_PN0P_/D
      grt  500/500    -0.196   -0.019   +0.716    0.350  u_copy/u_writes/entries[134]$_DFFE_PN0P_/D
   stage_margins: MISS cts: u_copy/u_writes/entries[134]$_DFFE_PN0P_/D lost 0.976 ns, margin 0.700 ns (31 endpoints over it)
   stage_margins: MISS grt: u_copy/u_writes/entries[134]$_DFFE_PN0P_/D lost 0.716 ns, margin 0.350 ns (8 endpoints over it)

Each endpoint's loss was split into the change of its clock arrivals, the delay
of hold cells on its path and the change of its data path, on the stage
databases of runs "Lane 6", "Top 10" and "Top 11" (an OpenROAD session outside
the flow, slow corner, the stages' own parasitics and OpenRCX for the final
block). The lane's losses after the tree were all data path: six drive-1 drivers
on 210 to 885 um of wire along the copy engine's write path, led by an
``sg13g2_a21oi_1`` whose 521 um net extracted at 0.137 pF against 0.100 pF at
global routing. The top's placement loss on ``u_merger/m_axis_tdata[48]`` was
0.40 ns of clock, 0.82 ns from one ``sg13g2_dlygate4sd3_1`` that hold repair put
on ``m_axis_tready``'s trunk, and 0.10 ns of wire. The implementation flow
(Stage margins, Weak drivers on long nets, Merger output registers) gives the
tables.

Fix
---

Placement and the tree stage now size every drive-1 driver on a path under
3.0 ns of slack to at least one unit of drive for each 0.04 pF of estimated load
(3c5e66e), the top's hold repair takes only ``sg13g2_dlygate4sd1_1``, and the
stage margins are derived from their parts. The lane was built again from
synthesis at four threads in its own build folder: run "Lane W1" with the sizing
and the old margins, and run "Lane W2" with the sizing and the derived margins. Run "Lane W2"
was stopped after the tree stage, when its machine was replaced, so its later
figures were not reached.
At four threads the flow repeats run "Lane 6" exactly (same placement and tree
databases, byte for byte), so run "Lane 6" stands for the lane before the fix.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Lane figure
     - Lane 6
     - Lane W1
     - Lane W2
   * - Margins, placement, tree, global routing (ns)
     - 1.55, 0.70, 0.35
     - 1.55, 0.70, 0.35
     - 1.95, 0.50, 0.15
   * - Drive-1 drivers over 0.04 pF on paths under 3.0 ns, placement
     - 1,979
     - 15
     - not reached
   * - Weak drivers sized and buffered, placement and tree
     - none
     - 1,819 and 160; 80 and 5
     - 1,598 and 147; 146 and 4
   * - Placed slack (ns)
     - +0.99
     - +1.00
     - +1.05
   * - Design area at placement, with 2.01 mm2 of macros (um2)
     - 2,994,320
     - 3,000,169
     - 3,002,176
   * - Placement repair step, four threads
     - 1:41
     - 1:54
     - 3:26
   * - Tree stage, setup and hold (ns)
     - +0.79, +0.10
     - +0.80, +0.10
     - +0.86, +0.10
   * - Global route slack (ns)
     - +0.355
     - +0.356
     - not reached
   * - Detailed route violations
     - 0
     - 0
     - not reached
   * - Design area after routing (um2)
     - 3,092,515
     - 3,098,310
     - not reached
   * - Wire length (um)
     - 4,358,496
     - 4,363,222
     - not reached
   * - Slack on the extracted block before the ECO rounds (ns)
     - +0.499
     - +0.726
     - not reached
   * - Worst loss, placement (ns)
     - 1.225
     - 1.022
     - not reached
   * - Worst loss, tree stage (ns)
     - 0.976
     - 0.427
     - not reached
   * - Worst loss, global routing (ns)
     - 0.716
     - 0.057
     - not reached
   * - Stage-margin check
     - fails at the tree and global routing
     - passes
     - not reached

Run "Lane W1"'s worst losses moved to the decode loop's bit-reader window
(``u_decoder/u_bit_reader/window_q[36]``), whose 27 stages on short nets each lose
a little from the tree stage, and to a bank's read data at global routing. Its
detailed routing took 45:44 at four threads (run "Lane 6", 24:24 at seven).

At the top, the hold repair after the tree was repeated in a session outside the
flow on run "Top 11"'s tree-stage database, with its hold cells removed first:

.. code-block:: text

   all three delay cells:        Inserted 208 hold buffers.  4,915 um2   m_axis_tdata[48] +1.430 ns  carry[7] +0.731 ns
   sg13g2_dlygate4sd1_1 only:    Inserted 527 hold buffers.  7,650 um2   m_axis_tdata[48] +1.825 ns  carry[7] +1.153 ns

Both met the hold margin (+0.10 ns). The same session on run "Lane 6" took 1,888
hold cells instead of 849 (27,468 against 13,927 um2), so the lane keeps all three.

Not run
-------

- No top run has used the sizing, the single hold cell or the derived margins.
  The top's hold part (0.56 ns) is an estimate from the session above, and its
  wire parts come from runs "Top 10" and "Top 11" without the sizing.
- Neither lane run went through the ECO rounds or the sign-off command. The
  check judges the stage databases against the block before its ECO rounds, as on
  every earlier run.
- The runs are on the frozen outline. The bars are a load and a slack, so they
  carry over to the reshaped lane, whose full run will judge them again.
