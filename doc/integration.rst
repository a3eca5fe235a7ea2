Onomichi-INFL integration notes
===============================

Onomichi-INFL is a hard block about four times as long as it is high. It sits
in a strip between the flash channel controllers on its west side and the host
interface on its east side. It has one supply domain, two asynchronous clocks
and two resets. These notes give what you need to place it, connect it and time
it in the chip. The ports and what is seen at them are given in the interface
specification.

The block is not signed off yet. Figures marked run "Outline 1" come from the
shakedown of the reshaped outline (the strip of about 4:1 in the specification,
section Outline at closure), in which both levels were placed, clocked and
routed without an ECO round or a sign-off run. Figures marked runs "Lane 6" and
"Top 11" come from the whole sign-off runs of the frozen outline (3.0:1), whose
strip was shorter and higher. The final full run of the reshaped outline will
replace both.

Outline
-------

.. list-table:: Outline (run "Outline 1", from the floorplan scripts)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 8,475.84 x 2,124.36 um, 18.006 mm\ :sup:`2`
   * - Aspect ratio
     - 3.99:1
   * - Core inside the die
     - 4.80 um in from the west and east edges, 3.78 um from the south and north
       edges
   * - West region (top logic, clock and reset pins)
     - x 4.80 to 612.96 um
   * - Lanes 0 to 3, each 1,892.64 x 2,086.56 um
     - x 612.96, 2,545.44, 4,477.92 and 6,410.40 um, all at y 34.02 um
   * - Channels between the lanes
     - 39.84 um
   * - East region (merger and CRC combiner)
     - x 8,303.04 to 8,471.04 um
   * - Clock corridor along the south edge
     - y 3.78 to 34.02 um

Place the block unrotated (R0), with its west edge toward the channel
controllers, which are adjacent, and its east edge toward the host interface,
which is across the chip. The port budgets below assume this. Every stream port
has a register next to its pin inside the block.

Pins
----

Every signal pin lies on the die edge, 0.28 um wide and 0.6 um deep. Pins of
one group alternate between the two layers given.

.. list-table:: Signal pins (run "Outline 1", 262 pins)
   :header-rows: 1
   :widths: 12 36 10 16 26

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
     - y 57.5 to 2,066.8 um, 27.2 um apart
   * - East
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser``,
       ``m_axis_tvalid``, ``m_axis_tready``
     - 76
     - Metal3, Metal5
     - y 57.1 to 2,067.2 um, 26.8 um apart
   * - South, below the west region
     - ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``reg_*``, ``scan_en``,
       ``test_mode``, ``scan_in[10:8]``, ``scan_out[10:8]``
     - 95
     - Metal2, Metal4
     - x 13.0 to 604.8 um, 6.3 um apart
   * - South, below each lane *k*
     - ``scan_in[2k]``, ``scan_in[2k+1]``, ``scan_out[2k]``, ``scan_out[2k+1]``
     - 16
     - Metal4
     - x 1,554.2 to 1,567.7 um below lane 0, and 1,932.48 um further east for
       each lane

The clock pins are ``clk`` at x 12.96 um and ``reg_clk`` at x 126.24 um, both on
Metal2. The LEF gives each input pin the gate area that it drives inside the
block and, where an antenna diode sits beside it, that diode's diffusion area
(2.0154 um\ :sup:`2`), and each output pin the diffusion area of its driver.
``clk`` and ``reg_clk`` have no diode, so your router must protect the wires to
them. ``reg_wdata[2]`` drives no cell.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V. Its supply pins are the
TopMetal2 straps of its grid, 4.0 um wide, which run east to west across the
core (x 4.80 to 8,471.04 um) every 60 um for each net: 35 ``VDD`` and 35 ``VSS``
straps on run "Outline 1", and one more ``VDD`` strap over the corridor (y 8.0 to
12.0 um, x 584.3 to 8,373.3 um). Inside the block they join the top's
TopMetal1 straps, which feed its Metal1 rails, and the lanes' TopMetal1 supply
pins. The SRAM supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to
``VDD`` and ``VSS`` inside the lanes.

TopMetal2 is the kit's highest layer, so your grid joins the straps on
TopMetal2 itself, at their west and east ends. Every strap must be joined,
because the block's IR-drop analysis holds every supply pin at the supply
voltage.

The requirements allow a static drop of 3% of the supply on each rail. Within
the block it is shared equally between its two levels, since their drops add:
1.5% from the TopMetal2 pins to the top's own cells and the lanes' pins, and
1.5% from a lane's pins to its cells. The drop of your own grid up to the
block's pins is not part of it, so budget it separately.

.. list-table:: Static IR drop at the workload's power (frozen outline)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Limit
     - Measured
     - Run
   * - Top, pins to cells and lanes
     - 1.5%
     - 0.24%
     - "Top 11"
   * - Lane, pins to cells
     - 1.5%
     - 0.118%
     - "Lane 6"

The block drew 306.1 mW on the sustained workload at the typical corner (run
"Top 11", four lanes each counted at the lane run's 66.9 mW), about 255 mA.
Neither figure has been measured on the reshaped outline.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 11.76 ns (85 MHz)
     - Both streams and all of the core. 40 ns in ``shift``.
   * - ``reg_clk``
     - 40 ns (25 MHz)
     - Register port only. 40 ns in ``shift``.

The two clocks are asynchronous, and the block needs no phase relation between
them. It crosses between them only inside the register port and its reset
synchronizers, through two-flop synchronizers. The block generates no clock and
drives none out.

``clk`` runs from its pin through a spine of repeaters along the south corridor
to every lane and both regions, balanced so that the lanes and the regions'
registers see the same latency. Every port budget counts from the mean clock
arrival at the block's registers, not from the pin, so balance your tree to the
block's insertion delay below, which the port arcs of the Liberty views count
(see Open items for the views' own clock tree path). The figures below are
the top's tree stage, timed with placement parasitics and the lanes' views from
their own tree stage, so they are estimates.

.. list-table:: Insertion delay and skew from the pin (run "Outline 1", tree stage, estimate)
   :header-rows: 1
   :widths: 14 12 20 14 40

   * - Clock
     - Corner
     - Mean (min to max)
     - Skew
     - Port registers from the mean
   * - ``clk``
     - slow
     - 6.19 ns (5.94 to 6.35)
     - 0.41 ns
     - within 0.21 ns
   * - ``clk``
     - typical
     - 4.47 ns (4.28 to 4.63)
     - 0.35 ns
     - within 0.22 ns
   * - ``clk``
     - fast
     - 3.47 ns (3.20 to 3.65)
     - 0.44 ns
     - within 0.27 ns
   * - ``reg_clk``
     - slow
     - 0.51 ns
     - 0.02 ns
     - within 0.01 ns
   * - ``reg_clk``
     - fast
     - 0.23 ns
     - 0.02 ns
     - within 0.01 ns

Sign-off holds the registers on port paths within 0.50 ns of the mean. After
routing on the frozen outline (run "Top 11", own clock tree check on OpenRCX
extraction) the skew of ``clk`` was 0.71 ns at the slow corner and 0.37 ns at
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
     - chain's own clock

Every minimum delay is 0.0 ns. Uncertainty is 0.33 ns for setup and 0.05 ns
for hold, with derates of 5% on cells and nets. The reset pins are bounded to
one ``clk`` period from the pin, and ``scan_out`` is not timed in ``func``,
because no receiver samples it in functional use.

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
interface specification, section Resets. While ``test_mode`` is high neither
reset pin has any effect.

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

.. list-table:: Scan chains (run "Outline 1", after placement)
   :header-rows: 1
   :widths: 16 16 20 48

   * - Chains
     - Clock
     - Length
     - Contents
   * - 0 to 7
     - ``clk``
     - 3,923 flops each
     - Lane *k* holds chains 2\ *k* and 2\ *k* + 1
   * - 8, 9
     - ``clk``
     - 3,202 flops each
     - The top's own ``clk`` registers
   * - 10
     - ``reg_clk``
     - 89 flops
     - The register port's ``reg_clk`` registers

``test_mode`` forces every clock gate open and holds every internal reset
inactive. ``scan_en`` selects the scan input of every scan register. No chain
crosses clock domains, so no lockup latch is needed. The longest chain takes
3,923 shift cycles, 156.9 us at 40 ns. The SRAMs are not on the chains and
their BIST inputs are tied inactive, so the block offers no memory BIST. After
a test, apply both resets before you use the block again.

Keep-outs
---------

- The block's LEF obstructs Metal1 to TopMetal2 over its whole outline, so no
  chip wire may cross it on any layer.
- TopMetal2 above the block carries only the block's own supply straps.
- Reach each signal pin on its own layer from outside the edge that it lies on.
  Leave routing room outside the south edge below the west region, where 95
  pins lie 6.3 um apart, and below each lane for its four scan pins.
- The block needs no halo of its own beyond its outline. Its core lies
  4.80 um and 3.78 um inside the die edges.

Hand-off views
--------------

``make handoff HANDOFF_RUN="..."`` builds every view from the final databases
of both levels into ``build/handoff``, one folder a level, and writes
``build/handoff/index.txt``, which names the run and the commit and gives the
source of each file. No view is committed. The table lists the files of the top
``infl``. The lane ``infl_lane`` has the same set under its own name, for
flat timing or a rebuild of the top.

.. list-table:: Hand-off views of ``infl``
   :header-rows: 1
   :widths: 28 42 30

   * - File
     - Contents
     - Built by
   * - ``infl.gds``
     - The whole block, with the four lanes and the kit's SRAM layouts merged
     - ``make top-eco`` (final ECO round)
   * - ``infl.lef``
     - Abstract: outline, pins with their antenna areas, obstructions, supply
       pins
     - ``make top-abstract`` (``flow/scripts/abstract.tcl``, then
       ``flow/scripts/pin_antenna.tcl``)
   * - ``infl_slow.lib``, ``infl_typ.lib``, ``infl_fast.lib``
     - Timing model at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
       (1.32 V, -40 C) corners, each written in a session with only that
       corner loaded
     - ``make top-abstract``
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

The SDC sets the clocks, their uncertainty, the 5% derates and the port budgets
above. Each budget counts from the clock pin of one named register, the one
nearest the mean clock arrival at all three corners of the final layout, so
the file applies to the block's own netlist and parasitics. In the chip, time
the block by its Liberty views. The SRAM macros come from the kit's
``sg13g2_sram`` library and are not part of the hand-off apart from the merged
GDS.

Open items
----------

- The block is not signed off, and the reshaped outline has had no sign-off run.
  The final full run will give the figures that these notes take from run
  "Outline 1" and from runs "Lane 6" and "Top 11".
- The TopMetal2 supply straps end 4.80 um inside the die's west and east edges,
  and the LEF obstructs TopMetal2 over the whole outline, so a grid that joins
  a strap at its end crosses that obstruction. Either the straps must reach the
  die edge or the LEF must leave TopMetal2 open outside them.
- The clock insertion delays above are estimates from the tree stage. The
  IR drop and current come from the frozen outline.
- The Liberty views of both levels are timed on the flow's nominal extraction
  at every corner. The SPEF files are sign-off's extraction, with capacitance
  1.12 times nominal at the slow corner and 0.88 times at the fast one, so the
  views differ from a timing run on those files by the wire delays.
- The top's Liberty views give a clock tree path at the ``clk`` pin that leaves
  out the lanes' own trees and lies below the top's registers (2.38 to 2.56 ns
  at the slow corner on run "Outline 1", against 5.94 to 6.35 ns for the
  registers in the table above). Their port arcs count the full latency. Balance your tree on
  the insertion delays above, not on that attribute.
- The LEF gives no partial metal area for the wire inside the block, so your
  antenna check of the wires to ``clk`` and ``reg_clk`` sees the gates behind
  them but not the block's own wire.
