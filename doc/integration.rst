Onomichi-INFL integration notes
===============================

Onomichi-INFL is a hard block about four times as long as it is high (its
outline is given in the specification and fixed at RTL freeze). It sits in a strip between the flash
channel controllers on its west side and the host interface on its east side.
It has one supply domain, two asynchronous clocks and two resets. These notes
give what you need to place it, connect it and time it in the chip. The ports
and their behaviour are given in the interface specification.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 11.76 ns (85 MHz)
     - Both streams and all of the core
   * - ``reg_clk``
     - 40 ns (25 MHz)
     - Register port only

The two clocks are asynchronous, and the block needs no phase relation between
them. It crosses between them only inside the register port and its reset
synchronizers. The block generates no clock and drives none out. In ``shift``
mode you run both clocks at 40 ns from the tester. The clock pins are on the
south edge, and the block's own clock root is in its west region, so the chip's
clock tree should end there.

Reset sequencing
----------------

Assert ``rst_n`` and ``reg_rst_n`` together at power-up, keep both clocks running,
and hold both resets for at least their minimum length. You may release them in
either order. The block takes input a fixed number of ``clk`` edges after
``rst_n`` is released and answers register accesses a fixed number of
``reg_clk`` edges after ``reg_rst_n`` is released. The lengths and edge counts
are in the interface specification, section Resets.

The reset values let the block run at once: input is enabled and the chunk
settings hold their defaults. You only need the register port to change the
settings or to read the status and counters.

Either reset may be asserted alone later. ``rst_n`` alone restarts the core and
clears the settings and counters, while the register port stays up.
``reg_rst_n`` alone restarts only the register port and leaves decoding
undisturbed.

Placement and pins
------------------

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Ports
     - Layers
   * - West
     - ``s_axis_*``
     - Metal3, Metal5
   * - East
     - ``m_axis_*``
     - Metal3, Metal5
   * - South, below the west region
     - ``reg_*``, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``scan_*``,
       ``test_mode``
     - Metal2, Metal4

Place the block with its west edge toward the channel controllers, which are
adjacent, and its east edge toward the host interface, which is across the
chip. The port budgets in the specification assume this. Every stream port has
a register next to its pin inside the block.

Layers and supply
-----------------

The block routes its signals on Metal1 to TopMetal1, and its abstract obstructs
those layers over its whole area, so no chip signal may cross it. TopMetal2
carries only the block's supply straps and its supply pins ``VDD`` and ``VSS``,
which your grid joins from above or at the block's edge. Inside, the SRAM
supplies (``VDD!``, ``VDDARRAY!`` and ``VSS!``) are joined to ``VDD`` and ``VSS``.

The block's static IR-drop budget runs from its TopMetal2 supply pins to every
cell. It is shared out evenly between the top level and the lanes, since the
drops of the two levels add, and each level's limit is given in the
specification's Physical rules. The drop of the
chip's own grid up to the block's pins is not part of it, so you budget that
separately. The block's current is the power that sign-off reports on the
workload run.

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
     - The 11 scan chains shift at 40 ns on both clocks
   * - capture
     - 1
     - 0
     - Functional paths at the shift rate, clock gates open

``test_mode`` forces every clock gate open and holds every internal reset
inactive, so the reset pins do nothing while it is high. ``scan_en`` selects the
scan input of every scan register. Chains 0 to 9 are on ``clk`` and chain 10 on
``reg_clk``, and no chain crosses clock domains. The SRAMs are not on the chains,
and their BIST inputs are tied inactive, so the block offers no memory BIST.
After a test, apply both resets before you use the block again.

Hand-off views
--------------

The repository's Makefile builds every view from a clean checkout.

.. list-table:: Views
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The whole block, with the four lanes and the kit's SRAM layouts merged
   * - LEF
     - Abstract of the block: outline, pins, obstructions and supply pins
   * - Liberty
     - Timing model of the block, one file for each corner (slow 1.08 V 125 C,
       typical 1.2 V 25 C, fast 1.32 V -40 C), each written in a session with only that
       corner loaded
   * - Netlist
     - Verilog of both levels after scan insertion, with the lanes as
       instances of ``infl_lane``
   * - SPEF
     - Parasitics of both levels for each corner, slow with maximum RC and fast
       with minimum RC
   * - SDC
     - One file for each mode, ``func`` and ``shift``, arranged by clock and
       interface

The SDC sets the clocks, their uncertainty, the 5% derates and the port budgets
of the specification's Timing budgets. The SRAM macros come from the kit's
``sg13g2_sram`` library and are not part of the hand-off apart from the merged
GDS.
