First full pass to GDS
======================

Both levels were taken from placement through clock tree, routing, filler, GDS
and the timing ECO, and the sign-off command ran on each. The runs below each
decided something about the flow. Runs up to Top 8 ran at eight threads a
level, and later runs at seven. Slack is at
the slow corner unless a row says otherwise.

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Run
     - Commits (RTL, flow)
     - Result and what it decided
   * - Lane 1
     - 7506bae, 31c0bfd
     - Routed clean (0 DRC, 0 antenna). Tree stage +0.12 / +0.05 ns, global
       route +0.01 ns. Sign-off: setup -0.61 ns (35 endpoints) at the slow
       corner, where sign-off extracts with 1.12 times the nominal
       capacitance; hold -0.02 ns at the SRAM address (fast) and to -0.06 ns at
       the ring inputs in shift mode, whose minimum input delay is 0.0 ns;
       25 capacitance limits; four scan ports without a buffer. Stage margins
       went to 0.60, 0.45 and 0.35 ns, cap and slew margins to 20%, hold
       margin to 0.10 ns and hold repair to the shift mode's input delay; scan
       ports get buffers; the timing ECO stage was written (fd1594e).
   * - ECO trial on lane 1
     - same
     - Repair on sign-off's parasitics took -0.61 / -0.05 ns to +0.05 /
       +0.05 ns. Incremental global routing can't start from the routed
       database (GRT-0703), so the ECO routes globally whole and the detailed
       router keeps every wire left; nets joined by a removed buffer broke the
       router (DRT-0206) until touched nets were found by their pins.
   * - Lane 2
     - 3242f0d, fd1594e
     - +0.14 / -0.08 ns on sign-off's parasitics before the ECO, +0.14 /
       +0.05 ns after its repair. The own checks on it found the layer RC
       table 1.5 to 5.8 times the extracted resistance (corrected, 85796e2),
       120 ``sg13g2_inv_1`` dummy loads on clock nets (removed, same commit)
       and the SRAMs clocked 23 to 41 ps after their capture flops.
   * - Lane 3
     - df41604, 85796e2
     - Tree stage +0.36 / +0.10 ns, global route +0.18 ns, no overflow,
       routed with 0 DRC and 0 antenna violations. Sign-off's parasitics:
       -0.33 / +0.05 ns. ECO round 1 repaired to +0.15 ns, but after
       rerouting its nets the sign-off run read -0.66 ns (188 endpoints),
       because new nets were repaired on estimates. Round 2 on the new
       extraction repaired to +0.22 ns. Two rounds are now the flow
       (27fa245).
   * - Lane 4
     - 9121e6d, 6e31748
     - From synthesis with the speed script (40,028 logic cells) in the
       frozen outline. Placement +0.59 ns, tree stage +0.45 / +0.10 ns,
       global route +0.34 ns without overflow, detailed route with 0
       violations. Sign-off's parasitics: -0.41 / -0.04 ns. Round 1 buffered
       nine SRAM outputs over 51.2 fF, and its rerouted nets read -0.72 ns;
       round 2 repaired to +0.011 / +0.053 ns on the next extraction, with one
       table SRAM input 3 ps over its slew limit, so round 3 (no setup margin)
       strengthened three SRAM input drivers and rerouted 10 nets.
       Sign-off: every check passed but mutants, with setup +0.011 ns.
   * - Lane 5
     - 9121e6d, f11e58a
     - The same flow on a new machine, with the third round's
       ``repair_design`` left out and every cell on a port net held in the
       rounds. The first round stopped at ``scan_in[0]``, whose net holds its
       port buffer and an antenna diode, so that the port counted as
       unbuffered (fixed in 95ebb10). Placement, tree and routing repeated
       Lane 4 exactly (same figures, 0 routing violations). Sign-off's
       parasitics: -0.41 / -0.04 ns. Round 1 buffered nine SRAM outputs,
       strengthened four table SRAM input drivers, removed 28 series repair
       buffers and rerouted 258 nets (-0.60 / +0.03 ns on the next
       extraction); round 2 repaired to +0.21 ns and rerouted 168 nets;
       round 3 found nothing to repair. Sign-off: every check passes but
       mutants (the pending row), setup +0.002 ns and hold +0.050 ns.
   * - Lane 6 (final)
     - 9121e6d, 4b8cc5f
     - From placement, with the banks hung 0.25 ns up their delay chains
       after the tree (``bank_clock.tcl``), the layer RC table and stage
       margins refitted on Lane 5, and hold repair in the rounds with the
       port nets held in place of the port cells. The first round stopped
       with ``[ERROR RSZ-3009] insert_buffer failed on drvr_pin
       'scan_in[0]'``: a scan-in path was 15 ps inside the hold margin, and
       with its port buffer held the repair tried to buffer the port itself.
       Placement +0.99 ns (margin 1.55), tree stage +0.79 / +0.10 ns, global
       route +0.355 ns without overflow, detailed route with 0 violations
       (24 minutes). Sign-off's parasitics: -0.07 / +0.03 ns. Round 1
       buffered nine SRAM outputs, strengthened two table SRAM input drivers
       and rerouted 175 nets (-0.02 / +0.05 ns on the next extraction); round
       2 repaired to +0.21 ns and rerouted 36 nets; round 3 found nothing to
       repair (+0.07 / +0.05 ns). Sign-off: every check passes but mutants
       (the same pending row), setup +0.067 ns and hold +0.054 ns, DRC 0 in
       54 minutes.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Run
     - Commits
     - Result and what it decided
   * - Top 1
     - fd1594e
     - Placement -1.24 ns on scan paths: chains stitched along strips over
       the whole strip crossed 6.6 mm between the west and east regions on
       every strip. Chains now cross once (scan_stitch orders by region).
   * - Top 1, tree
     - same
     - 73 clock buffers and flops found no legal site: placement had filled
       the 30 um corridor with logic. A soft blockage now keeps logic out.
   * - Top 2
     - 373021e
     - Global placement stopped converging (overflow 0.5 after 7,500
       iterations): the routability-driven placer read the heavy Metal2 and
       Metal3 adjustments. Placement keeps a uniform 0.3, global routing
       takes the per-layer values (3242f0d). The regions were also sized
       for the area at placement, 13.4% above synthesis.
   * - Top 3, tree
     - 3878795
     - One tree from a root mid-strip: 11.1 to 14.9 ns latency, 3.7 ns skew.
       Three roots (lanes, west, east) below the port: 4.8 to 5.4 ns and
       0.5 ns skew (29c031b).
   * - Top 3, route
     - 29c031b
     - Global routing overflowed 46,397 times across the lanes: the 39.84 um
       channels had no rows, so hold repair put 470 buffers on ring nets in
       the corridor and the west region, up to 1.7 mm from their pins. Rows
       and a supply strap now stay in the channels (743ec06).
   * - Top 4 (final)
     - 27fa245 and earlier
     - Placement +0.41 ns (the 5% goal is -0.59 ns), tree stage +0.89 /
       -0.50 ns (hold on the lane scan inputs), global route with no
       overflow, detailed route with 0 violations.

   * - Top 4, sign-off
     - 41154aa and earlier
     - On sign-off's parasitics before the ECO: +0.34 / +0.08 ns. The full
       sign-off run then found that the tree builder had left the west and
       east roots' inputs open: 6,387 registers had no clock, so structure,
       equivalence, crossings, power and IR fail and the slack figures leave
       those registers out. It also found four shorts between the corridor's
       top Metal1 rail and the lanes' obstructions.
   * - Top 5, tree only
     - 0efb5f3
     - With the roots joined after the tree: -6.11 ns setup and -8.51 ns hold
       after the tree stage, because the regions' trees are not balanced to the
       lanes once joined. Stopped there.
   * - Top 6, tree only
     - 6776563 (before the west line), placement of Top 5
     - Spine in the corridor with balanced lane legs: lane pins 3.16 ns, lane
       registers 5.22 ns (slow). The west root took 22 ``sg13g2_buf_4`` delay
       buffers to reach 5.23 ns, but at the fast corner it stayed 0.5 ns ahead
       of the lanes, and an east port register was 565 ps from the mean
       (bar 500 ps). Setup -0.89 ns on the reset port's bound, which counted
       from the mean clock arrival against a fixed 5.0 ns.
   * - Top 7, tree only
     - 6776563, placement of Top 5
     - West root fed by a line of spine repeaters as long as a lane's: skew
       0.53 ns (slow) and 0.30 ns (fast), lanes and port registers within
       0.28 ns of the mean at both corners (``scripts/clock_tree.py``).
       Setup +0.53 ns and hold +0.10 ns after repair, with 165 hold buffers.
   * - Top 8
     - RTL 9121e6d, flow 6776563
     - From synthesis with the fixed error path, the spine and the west line,
       the corridor rows under the lanes dropped and test_mode buffered.
       Placement +0.68 ns, tree stage +0.55 / +0.10 ns, global route without
       overflow, detailed route with 0 violations. On sign-off's extraction
       +0.22 / +0.08 ns, so neither ECO round changed timing (round 1 rerouted
       11 nets). The full sign-off run passed every check but size (44,680
       cells), levels (the lane is open) and two it called for fixes of:
       removal from rst_n in shift (-0.067 ns at the fast corner), now an
       asynchronous bound as in the functional mode, and four register-port
       crossings, now listed. A second run of the timing and crossing checks
       then passed: +0.223 / +0.083 ns, 39 of 39 slack items.
   * - Top 9
     - 9121e6d, 6e31748
     - From synthesis with the speed script (33,895 logic cells) in the frozen
       outline, on the views of the lane after its ECO rounds (Lane 4).
       Placement +0.64 ns, tree stage -0.04 / +0.10 ns, global route without
       overflow, detailed route with 0 violations. ECO round 1's
       ``repair_design`` put a drive-1 buffer sized on wire-load models
       (EST-0027) on 6 mm of a merger net: the sign-off run after round 2 read
       -2.39 ns from ``m_axis_tready`` to ``u_merger``'s member state through
       that buffer (649 fF), with capacitance and slew misses on the same net.
       ``scan_out[10]`` had lost its port buffer, because a repair buffer among
       the flop's loads counted as one, and ``reg_wdata[2]`` had no load. The
       third round now leaves ``repair_design`` out and holds every cell on a
       port net, the port buffer test counts only a buffer alone on its net,
       and the unread input is listed with its reason (85dcf72). The third
       round repaired that net to +0.11 ns on estimates; the machine was
       replaced before its sign-off run.
   * - Top 10
     - 9121e6d, f11e58a
     - The same synthesis, placed, clocked and routed on the views of the
       routed lane before its ECO rounds (``lane-views-routed``), beside the
       lane's rounds. Placement +0.61 ns, tree stage +0.47 / +0.10 ns, global
       route without overflow, detailed route with 0 violations. On sign-off's
       extraction with the final lane views: +0.24 / +0.07 ns before any
       repair; round 1 rerouted 2 nets, rounds 2 and 3 changed nothing. The
       first whole sign-off run passed every check but levels, LVS and DRC:
       it started while the lane's run was still writing its report, so LVS
       found no report for the lane's GDS, and a DRC deck was killed when the
       machine ran out of memory (27 GB for that deck beside the own checks).
       A second whole run, alone on the machine, passed every check up to
       DRC, LVS included, and was still in one DRC deck after an hour when
       the session closed. A third whole run passed every check but levels
       (SIGNOFF OPEN), DRC included after 109 minutes, most of them in one
       deck. Setup +0.245 ns, hold +0.067 ns, 27 of 30 and 17 of 20 mutants,
       33,891 logic cells.
   * - Top 11 (final)
     - 9121e6d, 4b8cc5f and 60bc21d
     - The same synthesis, from placement, with the top's own RC table and
       stage margins refitted on Top 10, on the views of Lane 6. Placement
       +1.12 ns (margin 1.20), tree stage +0.70 / +0.10 ns, global route
       without overflow, detailed route with 0 violations (18 minutes). On
       sign-off's extraction with the final lane views: +0.42 / +0.02 ns
       before repair; round 1 repaired hold to +0.06 ns and rerouted 16 nets, and rounds 2 and 3
       rerouted nothing (+0.48 / +0.06 ns). The first whole sign-off run
       failed one item, and was stopped there:
       ``port_skew/func/slow_1p08V_125C/clk: 0.52489 ns (at most 0.5)``, at
       ``u_merger/bytes_out[2]``, one of a few registers in the channel
       between lanes 0 and 1 that the west region's tree reaches by 1.3 mm
       of wire. A fourth round (60bc21d) put a repeater on that wire and moved
       its driver one level up the tree, and rerouted 4 nets. The second whole run, after the lane's, passed every check but levels
       (SIGNOFF OPEN), DRC in 132 minutes: setup +0.484 ns, hold +0.060 ns,
       27 of 30 and 17 of 20 mutants, 33,891 logic cells, IR 0.24%,
       306.1 mW.

The final figures of both levels are in their sign-off runs
(``runs/signoff.csv``): slack passes in both modes at every corner.


Own checks on runs "Lane 6" and "Top 11"
----------------------------------------

- Clock trees (rcx): lane skew 0.57 ns slow and 0.30 ns fast, port registers
  within 0.18 ns of the mean, only ``sg13g2_buf_16`` in the tree, and the banks
  147 to 277 ps ahead of their capture registers at the slow corner (82 to
  131 ps fast). Bank 2 leads least, since its new tap lies 630 um from its
  clock pin. Top skew 0.71 ns slow and 0.37 ns fast after the fourth ECO round,
  port registers within 0.38 ns (bar 0.50). Both pass. Before that round the
  top's worst port register was 0.495 ns from the mean, and sign-off, which
  extracts with 1.12 times the capacitance, read 0.525 ns:

  .. code-block:: text

     fail port_skew/func/slow_1p08V_125C/clk: 0.52489 ns (at most 0.5),
     u_merger/bytes_out[2]$_DFF_PN0_/CLK at 4.753, mean 4.228; 1 of 527 port registers over
     [INFO FLW-0965] Clock of busy_west[0]$_DFF_PN0_/CLK 551 ps late: repeater eco4_clock_0
     on 184 ps of wire to clkbuf_leaf_361_clk_west_regs/A; wire20337 moves to
     clknet_5_17_0_clk_west_regs

- Flat timing with the final lane's netlist and parasitics in every copy: slow
  +0.608 / +0.199 ns, fast +2.997 / +0.075 ns. Passes. The worst flat path is
  inside each lane (``u_capture/stream_end_pos[22]`` to the bit reader's
  window); across the lanes' edges the abstract reads up to 0.51 ns better at
  the lanes' scan inputs, as on run "Top 8".
- Scan shift: lane 2 of 2, top 11 of 11 chains, on the final databases.
- Four-state run: passes.
- Strict antennas on the GDS of the top's third ECO round: 58 markers, 12
  gate shapes over 200 and 4 over the bar of 220 (worst 228.8), all in lane 0:
  an input gate of bank 2 by ``A_DIN[52]`` and ``A_BM[53]``, and the hold
  delay cell at the west input ``w_me[124]``. Fails (47 minutes). Not run
  again on the fourth round's GDS.
- Layer RC against OpenRCX, now with R summed over OpenRCX's own segments (a
  second extraction with one segment a shape, 0.13% standard error on the
  top's TopMetal1, against 3.7% for the old net fit): the lane passes (every
  layer within 3.7%); the top fails on Metal2 C (-6.0%) and Metal5 C (+5.1%),
  with R within 0.1% on every layer. The top's C fit moved by 6.3% on Metal2
  and 4.8% on Metal5 from run "Top 10" to this run.
- Stage margins: lane placement lost up to 1.225 ns (margin 1.55, passes), the
  tree 0.976 ns (0.70, 31 endpoints over) and global routing 0.716 ns (0.35, 8
  over), worst at ``u_copy/u_writes/entries[134]``, final slack 1.18 ns; top
  placement 1.289 ns (1.20, 10 over, the merger's ``m_axis_tdata``
  registers), tree 0.282 ns and global routing 0.457 ns (both pass).

Own checks on runs "Lane 5" and "Top 10"
----------------------------------------

- Clock trees (rcx): lane skew 0.56 ns slow and 0.28 ns fast, port registers
  within 0.16 ns of the mean, only ``sg13g2_buf_16`` in the tree; top skew
  0.57 ns slow and 0.25 ns fast, port registers within 0.38 ns (bar 0.50).
  Both pass. The banks, with their own clock path, are 29 to 69 ps after their
  capture flops at every corner.
- Flat timing with the final lane's netlist and parasitics in every copy: slow
  +0.307 / +0.176 ns, fast +2.554 / +0.030 ns. Passes. The worst flat path is
  ``m_axis_tready`` to the merger's member state; the abstract reads 0.31 ns
  better at the slow corner and 0.05 ns better in hold at the fast one.
- Scan shift: lane 2 of 2, top 11 of 11 chains, on the final databases.
- Four-state run: passes.
- Strict antennas on the top's GDS: 34 markers on 8 gate shapes in lane 0,
  cumulative ratio 200.6 to 203.9, under the bar of 220 (44 minutes, 6 GB).
- Layer RC against OpenRCX: fails. Lane Metal5 C -6.4%; top Metal2 C -5.6%,
  Metal3 C -9.0%, TopMetal1 C -7.1% and its R not resolved. The tables were
  fitted on runs before the speed script.
- Stage margins: fails. Lane placement lost up to 1.468 ns (26 endpoints over
  0.60 ns, worst ``u_copy/marker_isize[6]``) and the tree 0.594 ns (6 over
  0.45 ns); top placement 1.109 ns (66 over 0.60 ns, worst in the merger),
  tree 0.785 ns and global route 0.854 ns (2 endpoints each).

Own checks on run "Top 8"
-------------------------

- Clock tree (rcx): skew 0.40 ns slow, 0.19 ns fast, 0.26 ns typical; port
  registers and lanes within 0.26 ns of the mean. Passes.
- Flat timing with the final lane's netlist and parasitics in every copy: slow
  +0.434 / +0.219 ns, fast +4.086 / +0.074 ns. Passes. The abstract is up to
  0.50 ns optimistic at the lanes' scan inputs.
- Scan shift: 11 of 11 chains, on the routed top before its ECO rounds.
- Layer RC against OpenRCX: fails. The platform's table, correlated on the
  dense lane, is 12.8% (Metal2), 21.0% (Metal3) and 46.8% (Metal5) above the
  top's sparse wires in capacitance, and TopMetal1 is off in R and C. The
  table is pessimistic for the top, and sign-off uses its own extraction, but a
  table per level is needed.
- Stage margins: fails. Placement lost up to 0.848 ns to the final
  extraction (47 of the worst 500 endpoints beyond its 0.60 ns margin, on the
  resolver's event inputs from lane 0); the tree and global route stages lie
  within their margins.
