Onomichi-INFL integration notes
===============================

Onomichi-INFL is a hard block about four times as long as it is high. It sits
in a strip between the flash channel controllers on its west side and the host
interface on its east side. It has one supply domain, two asynchronous clocks
and two resets. These notes give what you need to place it, connect it and time
it in the chip. The ports and what is seen at them are given in the interface
specification.

Figures that depend on a layout come from run "Closure 6", the closing full
run (``make signoff`` from a clean clone of 0857015), unless another run is
named where the figure is used: run "Outline 1", the shakedown of the reshaped
outline on the frozen RTL, or runs "Lane 6" and "Top 11", the whole sign-off
runs of the earlier 3.0:1 outline. The lane is signed off on run "Closure 6".
The top is signed off on the same run, and both levels pass the sign-off
command's release bars on its build (release 1.0, commit eb5bd01, tag
``v1.0``).

Outline
-------

The die width of the top and the die height of the lane are declared in
``flow/flow.mk`` (``INFL_TOP_DIE_WIDTH``, ``INFL_LANE_DIE_HEIGHT``), and the rest
follows from ``flow/floorplan/lane.py`` and ``flow/floorplan/top.py``. Only the
split of the regions' width between west and east comes from the synthesized
area, so it and the lane positions can move by a few sites on the final run.

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 8,475.84 x 2,075.22 um, 17.589 mm\ :sup:`2`
   * - Aspect ratio
     - 4.08:1 (the specification asks for 3.8:1 to 4.2:1)
   * - Core inside the die
     - 4.80 um from the west and east edges, 3.78 um from the south and north
       edges
   * - Lanes 0 to 3
     - 1,892.64 x 2,037.42 um each, R0, at y 34.02 um, 39.84 um apart
   * - Corridor along the south edge (clock spine)
     - y 3.78 to 34.02 um
   * - West region (top logic, clock and reset roots)
     - x 4.80 to 614.40 um
   * - Lane origins
     - x 614.40, 2,546.88, 4,479.36 and 6,411.84 um
   * - East region (merger and CRC combiner)
     - x 8,304.48 to 8,471.04 um

Place the block unrotated (R0), with its west edge toward the channel
controllers, which are adjacent, and its east edge toward the host interface,
which is across the chip. The port budgets below assume this. Every stream port
has a register next to its pin inside the block.

Pins
----

Every signal pin lies on the die edge, 0.28 um wide and 0.6 um deep.
``flow/scripts/top_pins.tcl`` spreads each group evenly over its span and
alternates its pins between the two layers given. Take exact positions from
the hand-off LEF.

.. list-table:: Signal pins (262)
   :header-rows: 1
   :widths: 12 38 8 14 28

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span
   * - West
     - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``,
       ``s_axis_tready``
     - 75
     - Metal3, Metal5
     - y 43.78 to 2,080.58 um, about 27.2 um apart
   * - East
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser``,
       ``m_axis_tvalid``, ``m_axis_tready``
     - 76
     - Metal3, Metal5
     - y 43.78 to 2,080.58 um, about 26.8 um apart
   * - South, below the west region
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``reg_*``, ``scan_en``,
       ``test_mode``, ``scan_in[10:8]``, ``scan_out[10:8]``
     - 95
     - Metal2, Metal4
     - 5 um inside the west region's ends, about 6.3 um apart
   * - South, below each lane *k*
     - ``scan_in[2k]``, ``scan_in[2k+1]``, ``scan_out[2k]``, ``scan_out[2k+1]``
     - 16
     - Metal4
     - straight below the lane's own scan pins, pin centres at x 1,555.68 to
       1,569.12 um below lane 0, and one lane pitch (1,932.48 um) further east
       for each lane

The south group is sorted by name, so ``clk`` is its first pin and
``reg_clk`` its nineteenth, both on Metal2 (pin centres at x 12.96 and
126.72 um on run "Closure 6").

The LEF gives each signal pin the antenna values of the block's own net behind
it: the routed wire's metal area on each layer and cut area on each via layer
(``ANTENNAPARTIALMETALAREA``, ``ANTENNAPARTIALCUTAREA``, with the lanes' wire
for pins that run straight to a lane), the gate area that the pin drives, and,
where an antenna diode sits beside it, that diode's diffusion area
(2.0154 um\ :sup:`2`), or for an output the diffusion of its driver. ``clk``
and ``reg_clk`` have no diode, so your router must protect the wires to them.
On run "Closure 6" ``clk`` carries 1.4508 um\ :sup:`2` of gate and
5.21 um\ :sup:`2` of metal, and ``reg_clk`` 1.4508 and 49.46 um\ :sup:`2`.
``reg_wdata[2]`` drives no cell and has no antenna value, since no register bit
uses it.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its supply pins are the
TopMetal2 straps of its grid (``flow/scripts/top_pdn.tcl``), 15 um wide, which
run the whole width of the die, from x 0 to 8,475.84 um. ``VDD`` and ``VSS``
alternate, 30 um apart centre to centre, so each net has a strap every 60 um.
A ``VDD`` strap of its own lies along the corridor at the south edge, 6 um below
the first ``VSS`` strap. Inside the block the straps join the top's TopMetal1
straps, which feed its Metal1 rails, and the lanes' TopMetal1 supply pins. The
SRAM supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to ``VDD`` and
``VSS`` inside the lanes.

.. list-table:: Supply pins (y is the strap's centre, *k* = 0 to 33)
   :header-rows: 1
   :widths: 10 14 36 12 12 16

   * - Net
     - Layer
     - y (um)
     - Width
     - Pitch
     - Straps
   * - ``VDD``
     - TopMetal2
     - 11.28 (corridor)
     - 15 um
     - none
     - 1
   * - ``VSS``
     - TopMetal2
     - 32.28 + 60 *k* (32.28 to 2,012.28)
     - 15 um
     - 60 um
     - 34
   * - ``VDD``
     - TopMetal2
     - 62.28 + 60 *k* (62.28 to 2,042.28)
     - 15 um
     - 60 um
     - 34

TopMetal2 is the kit's highest layer and the block owns it over its outline,
so your grid joins the straps on TopMetal2 itself. Run your own ``VDD`` and
``VSS`` straps on TopMetal2 up to the block's west and east edges, at the
heights and widths above, so that they abut every strap end on both edges.
Join every strap at both ends. Between the straps, and above the last one, the
LEF obstructs TopMetal2, so place no wire or fill there.

The requirements allow a static drop of 3% of the supply on each rail. The
block shares it equally between its two levels, since their drops add: 1.5%
from the strap ends to the top's own cells and the lanes' pins, and 1.5% from a
lane's pins to its cells. The top's figure is measured with the supply held at
every strap end and nowhere else (``signoff/infl_supply.toml``, written from the
floorplan by ``flow/supply_sources.py``).

The block's cells are timed at the slow corner of 1.08 V, 10% below the
supply. Inside the block the drop on ``VDD`` and the rise on ``VSS`` can take
up to 6% of it together, 3% on each rail. Your share is therefore the remaining
4% (48 mV): the low tolerance of your supply, the drop of your grid on ``VDD``
up to the strap ends and its rise on ``VSS`` must stay within it at every strap
end. Where the two ends of a strap differ, the block's drop adds to the lower
one.

.. list-table:: Static IR drop on the sustained workload
   :header-rows: 1
   :widths: 22 10 34 34

   * - Level
     - Limit
     - Release 1.0 (run "Closure 6")
     - Release 1.1 grid (run "Trial 1.1")
   * - Top, strap ends to cells and lanes
     - 1.5%
     - 1.716% fed at the strap ends (0.365% with every point of every strap
       held at the supply)
     - 0.670% (8.04 mV), fed at the 138 strap ends
   * - Lane, pins to cells
     - 1.5%
     - 0.155%
     - 0.145%

The top's figures are sign-off's IR check (``--only power,ir``) on the routed
top of run "Closure 6". The release 1.0 straps were fed 4.80 um inside the
edges, where they end, and the corridor strap at its own ends. The estimate is
the same database with its grid rebuilt by the current
``flow/scripts/top_pdn.tcl``, so its placement and routing are those of release
1.0. Both worst points lie in lane 1 at the middle of the strip, about
(3,510, 1,053) um for ``VDD``, and ``VSS`` is within 0.02 points of ``VDD``.

The block drew 294.9 mW at the typical corner on the sustained workload on
run "Closure 6", four lanes each counted at the lane's own 64.7 mW, which is
about 246 mA at 1.2 V (306.1 mW on run "Top 11").

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Use
   * - ``clk``
     - 11.76 ns (85 MHz)
     - 40 ns
     - Both streams and all of the core
   * - ``reg_clk``
     - 40 ns (25 MHz)
     - 40 ns
     - Register port only

The two clocks are asynchronous, and the block needs no phase relation between
them. They meet only inside the register port and its reset synchronizers. The
block generates no clock and drives none out.

``clk`` runs from its pin through a spine of repeaters along the corridor to
every lane and both regions, balanced so that the lanes' and the regions'
registers see the same latency. Every port budget counts from the mean clock
arrival at the block's registers, not from the pin, so balance your tree to the
insertion delay below. The port arcs of the Liberty views count it, and the
views give it at ``clk`` as the clock tree path (``min_clock_tree_path`` and
``max_clock_tree_path``): the earliest and latest sink of the whole tree, the
lanes' own trees and SRAM banks included, without derates. On run "Closure 6"
that is 4.76 to 5.69 ns at the slow corner, 2.16 to 2.63 ns at the fast one and
3.10 to 3.73 ns at the typical one, wider than the skew below because it counts
the banks, which take their clock early, and every register inside the lanes.

.. list-table:: Insertion delay and skew from the clock pin (run "Closure 6", own clock tree check on OpenRCX extraction)
   :header-rows: 1
   :widths: 12 10 26 26 26

   * - Clock
     - Corner
     - Mean insertion delay
     - Skew over all registers
     - Worst port register from the mean
   * - ``clk``
     - slow
     - 4.962 ns
     - 0.439 ns
     - +0.198 ns
   * - ``clk``
     - fast
     - 2.343 ns
     - 0.208 ns
     - +0.186 ns
   * - ``reg_clk``
     - slow
     - 0.480 ns
     - 0.026 ns
     - -0.014 ns
   * - ``reg_clk``
     - fast
     - 0.215 ns
     - 0.028 ns
     - +0.014 ns

``clock_tree.csv`` is written by ``make physical-top`` in
``build/physical/infl/clock_tree``, one row a corner and clock. Sign-off holds
every port register within 0.50 ns of the mean. On the frozen outline (run "Top
11", same check) ``clk`` had a skew of 0.71 ns at the slow corner and 0.37 ns at
the fast one, with every port register within 0.38 ns of the mean.

.. list-table:: Port budgets outside the block, from the mean clock arrival
   :header-rows: 1
   :widths: 36 16 16 32

   * - Ports
     - ``func`` max
     - ``shift`` max
     - Clock
   * - ``s_axis_*`` in, ``s_axis_tready`` out
     - 4.4 ns
     - 20 ns
     - ``clk``
   * - ``m_axis_*`` out, ``m_axis_tready`` in
     - 5.0 ns
     - 20 ns
     - ``clk``
   * - ``reg_*`` in and out
     - 20 ns
     - 20 ns
     - ``reg_clk``
   * - ``scan_in[9:0]``, ``scan_en``, ``test_mode``
     - 5.88 ns
     - 20 ns
     - ``clk``
   * - ``scan_in[10]``
     - 20 ns
     - 20 ns
     - ``reg_clk``
   * - ``scan_out``
     - not timed
     - 20 ns
     - the chain's own clock

Every minimum delay is 0.0 ns. The constraints add an uncertainty of 0.33 ns
for setup and 0.05 ns for hold and derates of 5% on cells and nets, and they
assume an ``sg13g2_buf_4`` driving every input and 10 fF on every output. The
reset pins are bounded to one ``clk`` period from the pin (11.76 ns in
``func``, 40 ns in ``shift``). ``scan_out`` is not timed in ``func``, because no
receiver samples it in functional use.

Resets
------

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 14 20 50

   * - Reset
     - Clock
     - Minimum length
     - Resets
   * - ``rst_n``
     - ``clk``
     - 160 ns
     - The core, the lanes, the settings and the counters
   * - ``reg_rst_n``
     - ``reg_clk``
     - 160 ns
     - The ``reg_clk`` side of the register port

Both resets are active low, asserted asynchronously and released through
synchronizers inside the block. Assert both together at power-up with both
clocks running, and hold each for at least its minimum length. You may release
them in either order. The number of edges after release before each port takes
a transfer, and what a reset of one domain alone does, are given in the
interface specification, section Resets. While ``test_mode`` is high, the
reset pins reset only the reset synchronizers and the core reset pipeline, and
``rst_n`` still holds ``s_axis_tready`` low (interface specification, Resets).

Modes and test
--------------

.. list-table:: Modes
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - Normal operation, clock gates active, resets effective
   * - ``shift``
     - 1
     - 1
     - The 11 scan chains shift at 40 ns (25 MHz) on both clocks
   * - capture
     - 1
     - 0
     - Functional paths at the shift rate, clock gates open

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 12 12 36 40

   * - Chains
     - Clock
     - Length (run "Closure 6")
     - Contents
   * - 0 to 7
     - ``clk``
     - 3,707 each
     - Lane *k* holds chains 2\ *k* and 2\ *k* + 1
   * - 8, 9
     - ``clk``
     - 3,197 and 3,198
     - The top's own ``clk`` registers
   * - 10
     - ``reg_clk``
     - 89
     - The register port's ``reg_clk`` registers

A full load or unload takes as many shift cycles as
the longest chain has flops, at 40 ns a cycle.

``test_mode`` forces every clock gate open and holds every reset that the
reset pipeline distributes inactive. The pipeline's own stages, which are on
the chains, still follow the reset pins, and so does ``s_axis_tready``, which
waits for them, so hold both reset pins high while the chains shift.
``scan_en`` selects the scan input of every scan register. Hold both
low, and ``scan_in`` too, in functional use. No chain crosses clock domains, so
no lockup latch is needed. The SRAMs are not on the chains and their BIST inputs
are tied inactive, so the block offers no memory BIST. After a test, apply both
resets before you use the block again.

Keep-outs
---------

- The block's LEF obstructs every layer that the block uses, Metal1 to
  TopMetal1, over its whole outline, so no chip wire may cross it.
- On TopMetal2 the LEF obstructs the whole outline apart from the supply
  straps, which are pins from edge to edge. Your straps join them only at the
  west and east edges.
- The block asks for no placement halo beyond its outline. Its core lies
  4.80 um and 3.78 um inside the die edges.
- Leave routing room outside each edge that carries pins, most of all below the
  west region, where 95 pins lie about 6.3 um apart.

Fill and density
----------------

The block's GDS carries its own fill, because your fill step sees the block as
its LEF and cannot fill inside it. Fill boxes lie on the kit's filler datatype
(22) of ``Activ`` and of ``Metal1`` to ``TopMetal1``, on no net. The lanes'
fill lies inside each lane, and the top's fill outside the lanes. No fill lies
on ``GatPoly`` or ``TopMetal2``, whose density the cells and the straps give.

- The block's fill stays 0.42 um (``Metal1`` to ``Metal5``), 3.0 um
  (``TopMetal1``) and 1.5 um (``Activ``) inside its die edge, the kit's spacing
  from fill to the layer's shapes. Keep your own fill outside the block's
  outline and that spacing from the block's shapes at its edge.
- The sign-off command holds the block to the kit's density rules over its own
  die, global and in windows of 800 um. Windows that straddle the block's edge
  are yours to judge with the chip's layout.
- The block's SPEF and timing views count no fill. The implementation flow
  (Fill capacitance bound) gives what fill can add.

Spare cells
-----------

Both levels carry spare gates for metal-only changes, in groups of eight
gates and two tie cells, fixed in their standard-cell rows. Every input is held
low by the group's ``sg13g2_tielo`` cells, every output is open, and the spare
flops are on no scan chain. To use a spare, cut its input from the tie net and
route the new connections on the metal layers alone.
``build/handoff/LEVEL/LEVEL_spares.txt`` lists each spare cell with its master,
place and tie net (``make handoff``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 30

   * - Level
     - Name pattern
     - Groups
     - Cells
     - Area
   * - ``infl_lane`` (each of the four lanes)
     - ``spare_NNN_KIND``
     - 47
     - 470 (376 gates)
     - 7,334 um\ :sup:`2`
   * - ``infl`` (outside the lanes)
     - ``spare_NNN_KIND``
     - 43
     - 430 (344 gates)
     - 6,710 um\ :sup:`2`

A group holds two ``sg13g2_inv_2``, one each of ``sg13g2_nand2_2``,
``sg13g2_nor2_2``, ``sg13g2_mux2_1``, ``sg13g2_buf_2``, ``sg13g2_buf_4`` and
``sg13g2_sdfrbpq_1`` (a scan flop with reset, held in reset), and two
``sg13g2_tielo``. The whole block therefore has 4 x 376 + 344 = 1,848 spare
gates. The counts are those of the release 1.1 build's placement.

Hand-off views
--------------

``make handoff HANDOFF_RUN="..."`` builds every view from the final databases
of both levels into ``build/handoff``, one folder a level, and writes
``build/handoff/index.txt``, which names the run and the commit and gives the
source of each file. No view is committed. The table lists the files of the top
``infl``. The lane ``infl_lane`` has the same set under its own name, for flat
timing or a rebuild of the top.

.. list-table:: Hand-off views of ``infl``
   :header-rows: 1
   :widths: 28 42 30

   * - File
     - Contents
     - Built by
   * - ``infl.gds``
     - The whole block, with the four lanes, the kit's SRAM layouts and the
       fill of both levels merged
     - ``make top-fill`` (``scripts/metal_fill.py`` on the final ECO round's
       GDS)
   * - ``infl.lef``
     - Abstract: outline, pins with the antenna values of the block's own net
       behind them, obstructions, supply pins
     - ``make top-abstract`` (``flow/scripts/abstract.tcl``, then
       ``flow/scripts/pin_antenna.tcl`` and ``flow/scripts/lef_straps.py``)
   * - ``infl_slow.lib``, ``infl_typ.lib``, ``infl_fast.lib``
     - Timing model at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
       (1.32 V, -40 C) corners, each written in a session with only that
       corner loaded and timed on the SPEF of that corner below
     - ``make top-abstract``
   * - ``infl_view_compare.txt``
     - Each arc of the three views against sign-off's timing of the same port
       on the same SPEF, with the worst difference and the arcs listed with
       their causes
     - ``make view-compare`` (``scripts/view_compare.py``)
   * - ``infl.v``
     - Netlist after scan insertion, with the lanes as instances of
       ``infl_lane``
     - ``make top-eco``
   * - ``infl_slow_1p08V_125C.spef``, ``infl_typ_1p20V_25C.spef``,
       ``infl_fast_1p32V_m40C.spef``
     - Parasitics of the top level at each extraction corner, slow with
       maximum RC and fast with minimum RC (``*DIVIDER |``)
     - ``make handoff``, sign-off's own extraction
   * - ``infl_func.sdc``, ``infl_shift.sdc``
     - The constraints of each mode, arranged by clock and interface, with each
       port budget's reference register named
     - ``make handoff`` (``flow/scripts/handoff_sdc.tcl``)

The setup and hold arcs of the views carry the block's 5% derates as sign-off
applies them. The clock-to-output arcs and the clock tree path are nominal, so
apply your own late and early derates to the block's cell arcs (1.05 and 0.95
reproduce sign-off's latest and earliest arrival). On run "Closure 6" the views
agreed with sign-off's timing of the same ports within 20 ps or 2% on every arc
but those listed in the comparison file: setup and hold exactly, clock to
output within 49.5 ps at the slow corner, as the comparison then read them, at
the chip's load alone. Read as a timing tool reads them, with each output pin's
capacitance added to the load, they agree as well. Views written later during
release 1.1's work (run "Trial 1.1"'s) were up to 421 ps late on outputs with
a long wire inside the block (``m_axis_tkeep[7]``, slow corner), since the
flow counted part of that wire into the tables a second time. The views are
now written without it: on run "Trial 1.1"'s top at the slow corner they agree with sign-off within 1.3 ps on every
clock-to-output arc but ``s_axis_tready``'s earliest (below). The release
run's comparison is not yet made.

The SDC sets the clocks, their uncertainty, the derates and the port budgets
above. Each budget counts from the clock pin of one named register, the one
nearest the mean clock arrival at all three corners of the final layout, so
the file applies to the block's own netlist and parasitics. In the chip, time
the block by its Liberty views. The SRAM macros come from the kit's
``sg13g2_sram`` library and are not part of the hand-off apart from the merged
GDS.

Open items
----------

- Density is judged on the block as a whole by the sign-off command of the
  top. On run "Closure 6"'s GDS filled by the release 1.1 flow, the kit's deck
  passes every rule but two global minima: ``Activ`` at 34.66% (35%), which the
  wider fill cells in the rows of release 1.1 bring to about 35.9% (estimate),
  and ``TopMetal2`` at 13.46% (25%), from release 1.0's straps of 4 um, which
  release 1.1 widens to 15 um. The implementation flow (Metal fill) gives each
  layer's figure.

- The views carry one arrival for each output, the latest. At
  ``s_axis_tready`` the earliest path is up to 322 ps (slow) and 122 ps (fast)
  shorter than the latest (derated as sign-off derates them), so your hold check
  at its receiver needs that margin.
- Each output pin's capacitance in the views is the block's own wire from its
  driver to the pin, and the output's tables take the whole net's capacitance.
  Your timing tool adds the pin's capacitance to the load on the net, as
  OpenSTA does; a tool that does not reads each clock-to-output arc short by
  the driver's delay into that wire.
- The views are written from the flow's constraints, so they carry hold arcs
  at ``scan_en`` and clock-to-output arcs at ``scan_out``, which sign-off does
  not time in ``func``. Time scan by the ``shift`` SDC.
