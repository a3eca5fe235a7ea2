Implementation flow
===================

Onomichi-INFL is built in two levels with OpenROAD-flow-scripts (ORFS). The lane
partition ``infl_lane`` is hardened on its own and placed four times in the top
level ``infl``, which reads the lane's abstract (LEF and one Liberty view for
each corner). Every generated file lands under ``build/``, and ORFS keeps its
results there, so make restarts each level from the first stage whose inputs
changed.

Running the flow
----------------

The targets below are defined in ``flow/flow.mk``, which the top-level
``Makefile`` includes.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - What it does
   * - ``platform``
     - Derives the technology set-up under ``build/platform/ihp-sg13g2``.
   * - ``lane-synth``
     - Synthesizes the lane (``build/infl_lane/synth.v``).
   * - ``lane-place``
     - Sizes the lane's outline, then runs floorplan, scan, power grid and
       placement, and runs the floorplan check.
   * - ``lane-route``
     - Builds the lane's clock tree, routes it, repairs antennas, adds filler
       and streams the GDS (``build/infl_lane/final.odb``, ``final.gds``).
   * - ``lane-eco``
     - Runs the lane's four timing ECO rounds (Timing ECO below); its final
       views are the fourth round's.
   * - ``lane-abstract``
     - Writes the lane's LEF and its slow, fast and typical Liberty views from
       the final lane and its extracted wires (Abstract views below).
       ``LANE_ABSTRACT_SOURCE=3_place`` writes them from the placed lane with an
       ideal clock instead, for the top's early checks. The top's timing on
       those views is an estimate.
   * - ``lane-fill``
     - Adds metal and Activ fill to the lane's final GDS (Metal fill below) and
       links ``build/infl_lane/final.gds`` and ``infl_lane.gds`` to it.
   * - ``lane-views-routed``
     - Writes the same views from the routed lane before its ECO rounds, into
       ``build/infl_lane/routed``.
   * - ``top-synth``
     - Synthesizes the top with the lane as a black box.
   * - ``top-place``
     - Places the top on the routed lane's views, and runs the floorplan check.
   * - ``top-route``
     - Takes the top through clock tree, routing, filler and GDS, on the same
       views.
   * - ``top-eco``
     - Runs the top's three ECO rounds on the lane's final views, and streams
       the top's GDS with the final, filled lane's GDS.
   * - ``top-abstract``
     - Writes the top's own LEF and Liberty views in the same way, from its
       final database and the lane's final views, for the hand-off.
   * - ``top-fill``
     - Adds fill to the top's final GDS outside the lanes, with the filled
       lane in place, and links ``build/infl/final.gds`` to it.
   * - ``check-floorplan``
     - Runs ``flow/check_floorplan.py`` on both placed levels.

The top's placement, tree and routing read the lane's views from before its
ECO rounds, so that they run beside the lane's rounds. The rounds touch no
clock net and keep every cell on a lane port net as it is, so the lane's clock
latency is the same in both sets of views and its port timing moves little;
what the rounds changed reaches the top's own ECO rounds, which read the final views,
and the sign-off command, which reads them too.

Each level runs OpenROAD with seven threads (``LANE_CORES`` and ``TOP_CORES``), so that both
levels can run side by side on a 15-core machine.
Keep the count fixed, since runs repeat exactly only at one thread count. A placed level's picture is drawn by
``flow/layout_image.py`` with the klayout Python::

    $PYTHON_EXE flow/layout_image.py build/infl_lane/results/ihp-sg13g2/infl_lane/base/3_place.odb runs/infl_lane_place.png

Technology set-up
-----------------

``flow/platform/derive_platform.py`` derives a copy of the ORFS ``ihp-sg13g2``
platform from the installed kit each time the flow is built. The stock files
are linked unchanged, and the kit's SRAM views that the stock platform lacks
(the 512x16 among them) are linked beside them. The copy only tightens or
removes what the stock platform allows, with the exceptions noted below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Setting
     - Derivation
   * - Don't-use list
     - The stock list, plus every ``sg13g2_dlygate*`` cell found in the slow
       Liberty (Cell lists below).
   * - Clock-tree cells
     - ``sg13g2_buf`` and ``sg13g2_inv`` of drive 2 and above, found in the
       slow Liberty (Cell lists below).
   * - Routing layers
     - ``Metal2`` to ``Metal5`` for the lane, with its grid on ``Metal5`` and
       ``TopMetal1``. ``Metal2`` to ``TopMetal1`` for the top, with
       ``TopMetal2`` for supply only.
   * - RC table
     - Each level has its own table, which ``setRC.tcl`` chooses by
       ``DESIGN_NAME`` (Layer RC table below). ``Metal1`` keeps the stock
       resistance with the technology LEF's area and edge capacitance at
       minimum width, and layers that a level does not route on keep the
       LEF's values. ``rc_table.csv`` beside the platform lists the source of
       each row.
   * - Tracks
     - ``Metal1`` to ``Metal5`` carry tracks on the cells' grid in both
       directions (0.48 um by 0.42 um, from the site and the LEF pitches), in
       place of the stock tracks, which miss the pins.
   * - Stage margins
     - The setup margin of each level and stage (``SETUP_MARGINS``), derived
       from its parts under Stage margins below.
   * - SRAM Liberty
     - About a third of the kit's SRAM views give the output capacitance limit
       as ``6.4e-14`` under a picofarad unit, which reads as zero and stops the
       resizer. The copy restates it as 0.064 pF, the value that the other
       views of the same macros carry.

Cell lists
~~~~~~~~~~

The cells below are fixed by the stock ``config.mk``, the derived one and the
two level configurations (``flow/infl_lane/config.mk``, ``flow/infl/config.mk``).
Each row names the variable that holds the list. The derivation finds the delay
and clock-tree cells by name and drive in the slow Liberty, so a kit release
with other drives is taken as it stands, and it stops when it finds none of a
group.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Group
     - Cells (variable)
     - Reason
   * - Don't-use, clock gates
     - ``sg13g2_lgcp_1``, ``sg13g2_slgcp_1`` (stock ``DONT_USE_CELLS``)
     - Synthesis and repair must not make clock gates of their own. Every gate
       is an ``infl_clock_gate``, which instantiates ``sg13g2_slgcp_1``, the
       kit's only gate with a test enable. The top's tree script finds the
       gates by that name (``INFL_CLOCK_GATE_CELL``).
   * - Don't-use, other stock cells
     - ``sg13g2_sighold``, ``sg13g2_dfrbp_2`` (stock ``DONT_USE_CELLS``)
     - Kept as the stock platform bars them, since the set-up only tightens.
       No function of the design needs a bus keeper.
   * - Don't-use, delay cells
     - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
       ``sg13g2_dlygate4sd3_1`` (``INFL_DELAY_CELLS``, added to
       ``DONT_USE_CELLS``)
     - Kept for hold repair, so that setup and electrical repair never use
       them as slow buffers. Each hold step lifts the bar for its own cells
       and sets it again after it.
   * - Hold repair after the tree, lane
     - all three delay cells (``INFL_DELAY_CELLS``)
     - ``flow/scripts/cts_repair.tcl`` takes ``INFL_HOLD_CELLS`` where a level
       sets it, and ``INFL_DELAY_CELLS`` otherwise. The lane does not set it.
   * - Hold repair after the tree, top
     - ``sg13g2_dlygate4sd1_1`` (``INFL_HOLD_CELLS``)
     - With all three, the repair put an ``sg13g2_dlygate4sd3_1`` (0.86 ns at
       the slow corner) on ``m_axis_tready``'s trunk for a 25 ps need at the
       fast corner, in front of every merger output register.
   * - Hold repair in the ECO rounds, both levels
     - all three delay cells (``INFL_DELAY_CELLS``)
     - ``flow/scripts/eco.tcl`` reads ``INFL_DELAY_CELLS`` only, so the top's
       ECO rounds may still place the two longer cells.
   * - Clock-tree buffers
     - ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8``, ``sg13g2_buf_16``
       (``CTS_BUF_LIST``, ``CTS_BUF_CELL`` = ``sg13g2_buf_2``)
     - The tree builder takes only these (``CTS_ARGS -buf_list``), so no
       drive-1 cell reaches a clock net. Its dummy loads are off
       (``-dont_use_dummy_load``), because it took ``sg13g2_inv_1`` for them.
   * - Clock-tree inverters
     - ``sg13g2_inv_2`` to ``sg13g2_inv_16`` (``INFL_CLOCK_INVERTERS``)
     - Listed under the same rule. The tree builder builds with buffers only,
       and no step reads this list.
   * - Bank clock buffers, lane
     - ``sg13g2_buf_8`` (``INFL_BANK_CLOCK_BUFFER``)
     - One beside each bank's clock pin, fed from the bank's tap, so that the
       two banks of a row do not share one long wire (Repair and routing
       stages).
   * - Clock spine and root delay, top
     - ``sg13g2_buf_16`` (``INFL_CLOCK_SPINE_CELL``), ``sg13g2_buf_4``
       (``INFL_CLOCK_DELAY_CELL``)
     - The spine's repeaters, at most 550 um apart (``INFL_CLOCK_STEP``), and
       the buffers that delay a region's root to the lanes' latency (Top
       clock).
   * - Weak-driver sizing
     - ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8``
       (``INFL_WEAK_DRIVER_BUFFERS``)
     - ``flow/scripts/weak_drivers.tcl`` sizes a drive-1 driver on a long net
       up to its stronger twin, and puts one of these at the output of a
       driver that has none (Weak drivers on long nets).
   * - Port and SRAM output buffers
     - ``sg13g2_buf_4`` (``INFL_ECO_MACRO_BUFFER``)
     - The scan port buffers (``flow/scripts/port_buffers.tcl``, by name) and
       the ECO's buffers on long SRAM outputs. It is also the driver that the
       constraints put on every input.
   * - Tie cells
     - ``sg13g2_tiehi``, ``sg13g2_tielo`` (stock ``TIEHI_CELL_AND_PORT``,
       ``TIELO_CELL_AND_PORT``)
     - The stock choice. Synthesis ties constants with them, and each
       ``scan_out`` is tied low until the scan chains are stitched.
   * - Filler
     - ``sg13g2_fill_8``, ``sg13g2_fill_4``, ``sg13g2_fill_2``,
       ``sg13g2_fill_1`` (``FILL_CELLS``)
     - The stock list has ``sg13g2_decap_4`` and ``sg13g2_decap_8`` in place
       of the two wider fill cells. Decap cells placed as filler after routing
       break ``Metal1`` rules. The wider fill cells carry more Activ, which the
       kit's global minimum needs (Metal fill below).
   * - Tap and end-cap cells
     - none (``TAPCELL_TCL`` = ``flow/scripts/tapcell.tcl``)
     - The kit has none. The script only cuts the rows under the macros and
       their halos.
   * - Antenna cell
     - ``sg13g2_antennanp`` (``INFL_EDGE_DIODE_CELL``), ``ANTENNADIFFAREA``
       2.0154 um\ :sup:`2` on ``Metal1``
     - The kit's only antenna cell, taken by the edge diodes and by the
       router's antenna repair. The clock pins get no edge diode
       (``INFL_EDGE_DIODE_SKIP``).
   * - Scan flops
     - ``sg13g2_sdfrbp_1``, ``sg13g2_sdfrbp_2``, ``sg13g2_sdfrbpq_1``,
       ``sg13g2_sdfrbpq_2``
     - The scan twin of each flop, found by name and drive and swapped in
       after the floorplan (``flow/scripts/scan_swap.tcl``).
   * - Spare cells
     - ``sg13g2_inv_2`` (two), ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
       ``sg13g2_mux2_1``, ``sg13g2_buf_2``, ``sg13g2_buf_4``,
       ``sg13g2_sdfrbpq_1`` and two ``sg13g2_tielo`` a group
       (``flow/scripts/spare_cells.tcl``)
     - Eight spare gates a group for metal-only changes, fixed after global
       placement, with their inputs on the two tie cells and their outputs
       open (Spare cells).

Correlation record
~~~~~~~~~~~~~~~~~~

The specification holds the set-up to two correlation results, the layer RC
table against OpenRCX and the stage margins, on the final full run of both
levels. Both come from run "Closure 6" (``make signoff`` at fa43aed on the
flow of 0857015), written by ``make physical-lane`` and ``make physical-top``
into ``build/physical/<level>``.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Result
     - Level
     - Figure on run "Closure 6"
   * - Layer RC within 5% of OpenRCX
     - ``infl_lane``
     - Pass. R within 0.2% on every layer; C ``Metal2`` -3.3%, ``Metal3``
       -3.8%, ``Metal4`` +0.5%, ``Metal5`` -3.2%
   * - Layer RC within 5% of OpenRCX
     - ``infl``
     - Pass. R within 0.3% on every layer; C ``Metal2`` +0.7%, ``Metal3``
       +2.3%, ``Metal4`` +2.2%, ``Metal5`` +0.4%, ``TopMetal1`` +2.4%
   * - Stage losses within their margins
     - ``infl_lane``
     - Pass. Placement 1.369 ns (margin 1.95 ns), tree 0.394 ns (0.50 ns),
       global route 0.044 ns (0.15 ns)
   * - Stage losses within their margins
     - ``infl``
     - Pass. Placement 1.046 ns (margin 1.95 ns), tree 0.582 ns (1.10 ns),
       global route 0.369 ns (0.90 ns)

A positive figure means that the table lies above OpenRCX's segments on the
final database.

Layer RC table
--------------

Before extraction, the flow estimates each net's resistance and capacitance
from the layers that its route uses: R and C per micron of each routing layer
times the net's length on that layer, plus a resistance for each via. This
estimate drives repair at placement, after the tree and after global routing.
Each level has its own table, written into ``setRC.tcl`` from ``CORRELATED`` in
``flow/platform/derive_platform.py``. The requirements hold each value within 5%
of OpenRCX extraction on the routed block.

.. list-table:: Layer values (R in ohm/um, C in fF/um)
   :header-rows: 1
   :widths: 16 14 14 14 14

   * - Layer
     - Lane R
     - Lane C
     - Top R
     - Top C
   * - ``Metal2``
     - 0.4558
     - 0.1481
     - 0.4552
     - 0.1463
   * - ``Metal3``
     - 0.4500
     - 0.1766
     - 0.4508
     - 0.1674
   * - ``Metal4``
     - 0.4380
     - 0.1704
     - 0.4376
     - 0.1529
   * - ``Metal5``
     - 0.4409
     - 0.1843
     - 0.4421
     - 0.1315
   * - ``TopMetal1``
     - not routed
     - not routed
     - 0.01108
     - 0.1363

The lane's values come from the final databases of runs "Lane 5" and "Lane 6"
(1.8 to 2.5 m of wire a layer), and the top's from those of runs "Mend 3" and
"Mend 4" (0.03 m on ``TopMetal1``, 0.40 to 1.9 m on the others), both on the
release 1.1 grid. On each of these databases every value lies within 0.2% of
the lane's measurement and within 2.2% of the top's (``Metal5`` C). The lane's
dense wiring carries 40% more capacitance a micron than the top's on
``Metal5`` and 11% more on ``Metal4``, so one table can't serve both levels.

Run "Mend 4" was built with the top's earlier table, the fit of runs "Top 10"
and "Top 11" below, and on its final database that table missed by -7.5% on
``Metal5`` C (OpenRCX 0.1344 fF/um against 0.1243) and on ``TopMetal1`` C
(0.1379 against 0.1276), with the other layers within 2.0%. In run "Mend 3"
it had held within 4.7%. Run "Mend 4" put the repeaters of the nets across the
strip in the corridor (Nets across the strip), where those nets now run their
whole length on ``Metal5`` beside each other: 71% of the top's ``Metal5`` lies in
segments of 50 um and over, at 0.1455 fF/um. The refit of both runs lies 2.2%
under run "Mend 4" and 2.2% over run "Mend 3" on ``Metal5``. No run has yet been
built with it.

The earlier table came from the final databases of runs "Top 10" and "Top 11"
(0.04 m on ``TopMetal1``, 0.39 to 1.9 m on the others), within 1.7% of each. On
the reshaped outline (run "Closure 4", one routed database) the top's table
missed by +5.1% on ``Metal4`` C and +5.8% on ``TopMetal1`` C (40 nets, 6.3 mm),
with every other value within 3.4%. Between runs "Top 10" and "Top 11" on one
outline the segment measurement had moved under 1.7% on every layer, so the
shift came with the outline rather than from run-to-run noise; which
neighbours changed was not measured, since run "Closure 4"'s database was not
kept. ``TopMetal1`` carries so few nets that one long net more or less moves
its value by percents. The two values are the mean of the old pooled fit and
run "Closure 4"'s measurement, each outline weighing the same, which lies
within 2.6% (``Metal4``) and 2.9% (``TopMetal1``) of both; the rest of the
top's table was the pooled fit of runs "Top 10" and "Top 11".

Each via cut is estimated at OpenRCX's own value with the kit's rules: 20 ohm
for ``Via1`` to ``Via4`` and 4 ohm for ``TopVia1``, on every database above
(``VIA_RESISTANCE`` in ``flow/platform/derive_platform.py``). The stock table
gives a tenth of that. The check prints the via values beside the table's but
does not judge them.

Measurement
~~~~~~~~~~~

``scripts/rc_correlation.py`` extracts a routed database twice with OpenRCX, the
second time with one RC segment a shape (``-max_res 0 -no_merge_via_res``). On
each layer it sums the resistance and the capacitance (to ground, plus coupling
counted in full) of the segments that lie on that layer alone, and divides each
by their summed centerline length. Every micron of a layer therefore weighs the
same, so a table built from these values gives each layer's total right over the
whole block. OpenRCX puts no capacitance on via segments and extracts none for
pins, so the layers carry all of the extracted capacitance. On run "Top 11" the
354,962 via segments hold 7.10 Mohm of the nets' 8.33 Mohm and no capacitance.

The check, run by ``make own-checks`` on each level's final database, fails when
any judged value of the table lies more than 5% from the measurement on any
database that it is given. It also fails when a layer's own segments cover less
than 99% of its routed length, when the segments do not add up to the nets'
extracted totals, and when more than 1% of the capacitance lies on via or
untraced segments. It was seen to fail on the top's table with ``Metal3`` C
raised 6% (+6.1% and +5.9% on runs "Top 10" and "Top 11").

Refitting a table
~~~~~~~~~~~~~~~~~

Refit a level's table on the final databases of its latest runs with one
command, for example::

    taskset -c 13,14 make rc-fit RC_LEVEL=infl RC_RUNS="runs Top 12 and Top 13" \
      RC_ODBS="a/infl/eco4/6_final.odb b/infl/eco4/6_final.odb"

It extracts each database on two threads (about a minute each), pools the
segments of all of them, judges the pooled values on each database, writes them
into the level's entry in ``derive_platform.py`` with ``RC_RUNS`` as the source,
and derives the platform again. It writes nothing when a pooled value misses on
one of the databases, or when its standard error is over 2%. Give at least two
databases, because ``TopMetal1`` on one top run alone has a standard error of
2.5%. Commit the new entry. The level's stages from placement on then run again,
since they depend on the level's own copy of the table (``rc_LEVEL.tcl``).

Movement between runs
~~~~~~~~~~~~~~~~~~~~~

The top's table was first fitted by least squares to the extracted capacitance of
whole nets, on their lengths on each layer. Fitted on run "Top 10", it missed
on run "Top 11" by -6.0% on ``Metal2`` C (0.1427 against 0.1517 fF/um) and +5.1%
on ``Metal5`` C (0.1224 against 0.1165). Measured on the segments, the wiring
of the two runs hardly differs, as the table below shows. The whole block's
capacitance over its length is 0.1559 and 0.1554 fF/um.

.. list-table:: Top layers on runs "Top 10" and "Top 11" (C in fF/um)
   :header-rows: 1
   :widths: 14 18 18 16 18 18

   * - Layer
     - Nets
     - Length (um)
     - Coupling share
     - C on segments
     - C by whole-net fit
   * - ``Metal2``
     - 42,665 / 42,938
     - 780,636 / 794,920
     - 26% / 27%
     - 0.1458 / 0.1460
     - 0.1427 / 0.1517
   * - ``Metal3``
     - 35,678 / 35,882
     - 954,298 / 960,019
     - 44% / 44%
     - 0.1698 / 0.1701
     - 0.1524 / 0.1528
   * - ``Metal4``
     - 8,705 / 8,839
     - 811,404 / 810,255
     - 40% / 39%
     - 0.1575 / 0.1550
     - 0.1684 / 0.1636
   * - ``Metal5``
     - 3,027 / 3,003
     - 193,477 / 194,823
     - 31% / 33%
     - 0.1237 / 0.1249
     - 0.1224 / 0.1165
   * - ``TopMetal1``
     - 90 / 73
     - 22,769 / 18,646
     - 34% / 30%
     - 0.1329 / 0.1290
     - 0.1360 / 0.1339

The movement came from the fit, for the reasons below.

- **The fit rests on a few long nets.** An unweighted fit of whole nets minimises
  squared errors, which grow with a net's length. The 1% longest nets of the top
  make 63% of the sum of squared lengths. The twelve longest run 3.4 to 5.9 mm
  each, and their capacitance ranges from 0.087 to 0.198 fF/um with what runs
  beside them.
  Leaving out the 10 longest nets of run "Top 11", 1.4% of its wire, moves the
  fitted ``Metal2`` C by 6.7%, and on run "Top 10" the same moves ``Metal5`` C by
  7.8%. Fitted again on 200 resamplings of the nets, the fit spreads by 5.4% to
  9.3% on ``Metal2`` and 6.4% to 7.5% on ``Metal5``, where it reported a
  standard error of 0.4% to 0.6%.
- **Layers that share nets are traded against each other.** 77% of the top's
  nets on ``Metal2`` also run on ``Metal3``, and 72% of those on ``Metal5`` also
  run on ``Metal4``. The fitted ``Metal2`` and ``Metal3`` values are correlated by
  -0.57 to -0.64, so the fit can raise one and lower the other at little cost.
  It put ``Metal3`` 10% under the capacitance that OpenRCX puts on that layer,
  and ``Metal4`` 5.5% to 6.9% over, on both runs.
- **Sparse wiring on the upper layers.** At the top only ``Metal5`` and
  ``TopMetal1`` are sparse: 3,003 nets and 7% of the wire on ``Metal5`` against
  26% in the lane, with 31% to 33% of its capacitance from coupling against 59%
  in the lane, so its capacitance a micron is 0.124 against 0.184 fF/um. On
  ``Metal2`` and ``Metal3`` the coupling shares match the lane's (26% and 44%).
  A sparse layer carries few nets and a wide spread between them, so the fit
  resolves it worst. Note that OpenRCX grounds couplings under 0.1 fF, so these
  shares are lower bounds.
- **Short pieces.** Short wire carries more capacitance a micron, through its end
  fringe: on the top's ``Metal2`` 0.155 fF/um on pieces under 2 um against 0.120
  to 0.124 fF/um on pieces of 50 um and more. Pin and via capacitance plays no
  part, since OpenRCX extracts none. A constant per layer can't follow this, and
  the whole-net fit leaves the nets under 20 um 7% to 11% short of their
  capacitance in total, which the segment measurement counts in.

The segment measurement weighs every micron alike, needs no fit between layers,
and moved by 0.1% on ``Metal2``, 1.0% on ``Metal5`` and 3.0% on ``TopMetal1``
from run "Top 10" to run "Top 11". The check still prints the whole-net fit, not
judged, as a cross-check.

Note that the top's table now carries 11% more capacitance on ``Metal3`` and 7%
less on ``Metal4`` than in runs "Top 10" and "Top 11", so the top's estimates
change from the next run on. The stage margins (Technology set-up) were measured
with the earlier tables.

Repair and routing stages
-------------------------

Placement repairs setup to the placement margin (``flow/scripts/place_repair.tcl``).
Its first pass leaves out the buffer-removal move. For each candidate buffer that
move estimates the slew of the whole fanout cone behind it, and on run
"Closure 1", with 3,898 endpoints under the 1.95 ns margin, it took 80 of the
placement step's 89 minutes at seven threads and removed no buffer. The same
script without it, on the same database in a session of its own at four threads,
resized, inserted and left exactly as many (487, 297 and 526 endpoints, then 146,
297 and 423 after the second pass) in 7 minutes.
After the clock tree, ``flow/scripts/cts_repair.tcl`` reads the constraints again
with the tree built, so that port budgets count from the measured mean clock
arrival, repairs setup to the tree stage's margin, and then repairs hold with the
delay cells freed (at the top only the shortest, see Merger output registers).
Both stages size weak drivers on long nets after their setup repair (see Weak
drivers on long nets). In the lane, it first moves each bank's clock pin up the chain of
buffers that the tree builder added to delay it, to the first tap that arrives
``INFL_BANK_CLOCK_LEAD`` (0.25 ns) ahead of the mean of the registers that capture
the bank's read data, at the slow corner with estimated wires, and removes the
buffers below the tap (``flow/scripts/bank_clock.tcl``). The builder shares one
chain between the two banks of a row, whose clock pins lie 800 um apart, so each
bank gets an ``sg13g2_buf_8`` of its own beside its pin, fed from the tap
(``INFL_BANK_CLOCK_BUFFER``). Without it, bank 3 of run "Outline 1" took its
clock through 660 um of the shared wire, with 1.3 ns of slew, and at sign-off's
extraction arrived 0.66 ns after its capture registers. The read then gains the
lead, and the bank's inputs, which keep at least 1.45 ns on run "Lane 6", lose it.
Global routing repairs to its own margin with the stock ORFS step.

Before all of that, ``cts_repair.tcl`` gives a leaf buffer of its own to each
register that the tree builder hung on a trunk net of the tree
(``flow/scripts/trunk_registers.tcl``). With sink clustering, a register that
forms a cluster alone is wired straight to a branch net of the tree, beside the
leaf buffers that the branch feeds. Such a net runs for hundreds of micrometres
to ``sg13g2_buf_16`` inputs, and the register's clock pin takes its slew. On run
"Trial 1.1" the lane had 47 such nets, and its eight worst clock pins at the
typical corner were all such registers, the worst 163.09 ps at a register 440 um
from its tree buffer on a 533 um branch (sign-off's clock slew limit is
150 ps). A trunk net here is a clock net driven by a tree buffer that also feeds
a tree buffer; each standard-cell register on it (clock gates and macros
excepted) gets an ``sg13g2_buf_4`` (``INFL_TRUNK_REGISTER_BUFFER``) at its clock
pin, named ``trunk_buffer_N_*``, and the detailed placement after repair
legalizes it. On the tree stage's database of run "Trial 1.1" the script
buffered 53 lane registers, moving no cell more than 13 um. The register then
arrives through one buffer more, as the registers behind leaf buffers do.

Both repair hooks take out repair buffers that ``repair_timing`` strings in
series. A rebuffer cell whose input net feeds nothing else isolates no load, and
this OpenROAD release can string thirty of them on one path (3 to 4 ns).
``flow/scripts/repair_chains.tcl`` removes them, and repair runs again without
the buffer move.

Before global routing, ``flow/scripts/edge_diodes.tcl`` puts an
``sg13g2_antennanp`` diode beside every pin whose gate or driver the router's
antenna check cannot see, because OpenROAD's abstract of the lane carries no
antenna values of its own (the abstract step now adds them, Abstract views). In
the lane these are the input ports (but the clock) and every SRAM input, placed
clear of the macro's keep-out on the pin's side. The SRAM LEFs do give a gate
area for every input, but the strict check found bank inputs over its bar on
run "Top 11". At the top they are every lane input and every gate that a lane output
drives, since the top's wires join the lane's drivers only on ``Metal3`` or
``Metal5``. A diode joined on ``Metal1`` protects its gate whatever the wire
above. The reshaped layout took 1,720 in the lane and 4,695 at the top. Run
"Top 11", without them, had 4 gate shapes in lane 0 over the strict check's
bar of 220.

Global routing reserves part of each layer for the detailed router, which
spends most of its time on pin access in the two lower layers: at the top 65%
of ``Metal2``, 50% of ``Metal3`` and 15% of the layers above, in the lane 55%
of ``Metal2``, 45% of ``Metal3`` and 5% above (``ROUTE_ADJUSTMENTS`` of the
derived platform, one row a level). With the top's reserve the lane overflowed
by one track a tile at the south-east column's neck on run "Closure 2" (43
overflows): every wire between the band and a column crosses the column's
146 um beside its bank. With the lane's own row the same database routed with
none, at the same share of each layer in use (run "Closure 3"), and run
"Closure 4" routed in detail with no violation. On the RTL of run "Mend 3" the
lane's global routing still left 6 overflows at that neck after the stock 30
rounds of congestion repair, down from 54 after 5 rounds, and none after 54
rounds. The lane's flow therefore allows 100 rounds (``GLOBAL_ROUTE_ARGS``).
The rounds run only while overflow remains, so a database that routes within
30 rounds comes out the same. On run "Mend 4" the neck overflowed again: the
router stopped after 60 rounds with 63 overflows in 55 tiles of the same spot
(GRT-0230, the overflow could no longer rise), 33 of them on ``Metal4``. The
decoder again held 1,860 cells of the south-east column, with 341 nets across
its edge (1,851 and 327 on run "Mend 3"). The lane now keeps back 5% of
``Metal4`` and ``Metal5``, which carry no pin access, in place of 15%. The same
tree-stage database then routed with no overflow after 5 rounds, and after 33
rounds with 10%.

Before the top's global routing, ``flow/scripts/top_grt.tcl`` also blocks
signal routing in the strip between each lane's north edge and the die's
(3.78 um, no rows). On run "Closure 4" a net that hops over lane 3 was routed
around the lane's north end through that strip, and the repair after global
routing put its buffer at the route's corner over the lane, where no row lay
within detailed placement's reach (DPL-0036 on ``merger_busy``). Blocked
there, such nets take the south corridor, whose rows take the buffers. Filler uses the kit's fill
cells only, since decap cells placed as filler after routing break ``Metal1``
rules.

Stage margins
-------------

Each stage's repair works to a setup margin, the slack that the stage may still
lose before extraction after routing. A path repaired to its margin at placement,
at the tree stage or at global routing then still meets timing on the extracted
block. ``scripts/stage_margins.py`` compares each stage's slack on the 500 worst
endpoints of the extracted block with their final slack, and fails where any of
them lost more than its stage's margin (specification, Technology set-up).

A margin is the sum of three parts that its stage cannot see:

- **Clock skew and insertion spread.** Placement times ideal clocks, so a path
  can lose up to the tree's skew, launched by a late register and captured by an
  early one. Port paths count from the mean clock arrival, so they lose the
  spread between the mean and the earliest register. The tree stage and global
  routing time the built tree on estimated clock wires, and lose only where a
  clock wire is long and unrepeated.
- **Hold delay cells.** Hold repair runs after setup repair at the tree stage,
  and it puts a delay cell on any path that keeps setup slack beyond the
  global-route margin. A path with slack to spare can therefore carry a whole
  delay cell that placement never saw. The tree stage's database holds the
  cells, so this part counts at placement only.
- **Wire estimate.** Placement and the tree stage estimate each net from its
  placement, global routing from its routes with the layer RC table. The table
  holds every layer within 1.3% of OpenRCX in the lane and within 6.0% at the
  top (runs "Lane 6" and "Top 11"), but single nets scatter further: on
  nets over 400 um the extracted load is up to 45% above the placement estimate
  and 33% above the global-route estimate (99th percentile, run "Lane 6"). A
  drive-1 gate turns that into delay at about 9 ns/pF, so a weak driver on a long
  net carries most of the part (Weak drivers on long nets below). With the weak
  drivers sized, a driver at the bar of 0.04 pF loses at most 0.17 ns at
  placement and 0.12 ns at global routing, and the table's layer error adds at
  most 0.02 ns at that load. Deep paths gather smaller errors over many stages:
  the bit reader's window, 27 stages on nets under 160 um, lost 0.43 ns from the
  tree stage on run "Lane W1".

Each part below is the largest that any of the 500 worst endpoints carried on the
runs named, found by splitting each endpoint's loss into the change of its
launch and capture clock arrival, the delay of the hold cells on its path, and
the change of its data path. The wire part of the lane is taken from run
"Lane W1", the first with weak drivers sized, and at global routing from the
bound above, which is larger than the 0.06 ns measured there. The margin is the
sum rounded up to 0.05 ns, in ns.

.. list-table:: Lane
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - Placement
     - Clock tree
     - Global routing
   * - Clock skew and insertion spread ("Lane 6", "Lane W1")
     - 0.68
     - 0.05
     - 0.03
   * - Hold delay cells (one ``sg13g2_dlygate4sd3_1`` at a table SRAM address)
     - 0.74
     - 0
     - 0
   * - Wire estimate
     - 0.53
     - 0.85
     - 0.12
   * - Margin
     - 1.95
     - 0.90
     - 0.15
   * - Worst loss, run "Lane 6" (margins 1.55, 0.70, 0.35, weak drivers as left)
     - 1.225
     - 0.976
     - 0.716
   * - Worst loss, run "Lane W1" (same margins, weak drivers sized)
     - 1.022
     - 0.427
     - 0.057
   * - Worst loss, run "Mend 3" (margins 1.95, 0.50, 0.15)
     - 1.074
     - 0.847
     - 0.061

.. list-table:: Top
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - Placement
     - Clock tree
     - Global routing
   * - Clock skew and insertion spread ("Top 10", "Top 11")
     - 0.76
     - 0.84
     - 0.01
   * - Hold delay cells (``sg13g2_dlygate4sd1_1`` only, estimate)
     - 0.56
     - 0
     - 0
   * - Wire estimate ("Top 10", "Top 11", weak drivers as left)
     - 0.60
     - 0.23
     - 0.86
   * - Margin
     - 1.95
     - 1.10
     - 0.90
   * - Worst loss, run "Top 10" (margins 0.60, 0.45, 0.35)
     - 1.109
     - 0.785
     - 0.854
   * - Worst loss, run "Top 11" (margins 1.20, 0.90, 0.95)
     - 1.289
     - 0.282
     - 0.457
   * - Worst loss, run "Mend 3" (margins 1.95, 1.10, 0.90, repeaters in the
       channels)
     - 2.006
     - 1.472
     - 1.543

The lane's wire part at the tree stage is the whole loss of
``u_decoder/out_bytes_q[14]`` on run "Mend 3". Two nets of that path, driven
by an ``sg13g2_nor4_2`` and an ``sg13g2_nor2_2``, have their pins on either
side of the table SRAM, 415 um apart. Global routing gave them 0.101 and 0.107
pF, where the tree stage estimates the straight length, and the ``nor4_2`` then
took 1.14 ns with a 1.36 ns slew. The weak-driver rule below passes both,
because they have drive 2. Only 20 of that run's tree-stage endpoints lay under
the new margin of 0.90 ns, all of them bank reads, so the margin asks little
more of the tree stage's repair.

The top's losses on run "Mend 3" all lie on the status pipeline across the
strip, whose repeaters stood in the channels (Nets across the strip below).
Its margins were not derived again from that run.

The lane's skew is 0.57 ns at the slow corner by the own clock-tree check, and
single paths lost up to 0.68 ns to the tree (``u_decoder/cmd_isize[16]``, run
"Lane 6"). The top's tree-stage clock part comes from the few merger registers in
the channel between lanes 0 and 1, which the west region's tree reaches by
1.3 mm of unrepeated wire (0.84 ns on run "Top 10"). Its global-route wire part
is the merger's ``member_closed`` register, placed in the west region beside the
register port that reads it, 6.9 mm from the merger's ready input. Both parts
fall once the tree serves those registers from the spine and the registers sit
near their logic, and the margins should then be derived again. The top's hold
part is the delay that hold repair with the shortest delay cell put in front of
``m_axis_tdata[48]`` in a separate session on run "Top 11"'s tree-stage
database (Merger output registers below). No top run has yet used the weak-driver
rule or that hold setting.

Note that the sum is larger than any single endpoint's loss, because one path
rarely carries the worst of every part. They do meet, though: the merger's
output data lost all three on run "Top 11".

What the placement margin buys
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A placement margin of 1.55 ns (13% of the 11.76 ns period) against 0.60 ns asks
placement repair to work on every path under it. Runs "Lane 5" and "Lane 6"
differ in that margin (and in the RC table and the banks' clock), and "Top 10"
and "Top 11" in theirs (0.60 and 1.20 ns):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Lane 5
     - Lane 6
     - Top 10
     - Top 11
   * - Placement margin (ns)
     - 0.60
     - 1.55
     - 0.60
     - 1.20
   * - Placed slack (ns)
     - +0.59
     - +0.99
     - +0.61
     - +1.12
   * - Buffers added by placement repair
     - 33
     - 231
     - 0
     - 6
   * - Cells resized by placement repair
     - 10
     - 273
     - 5
     - 42
   * - Cell area added at placement (um2)
     - base
     - +2,584 (+0.26%)
     - base
     - +2,801
   * - Placement repair step (seconds, seven threads)
     - 51
     - 88
     - 57
     - 57
   * - Cell area at sign-off (um2)
     - 1,080,551
     - 1,081,348
     - 886,416
     - 895,238
   * - Power at sign-off (mW)
     - 66.94
     - 66.88
     - 305.2
     - 306.1
   * - Setup slack at sign-off (ns)
     - +0.002
     - +0.067
     - +0.245
     - +0.484

The larger margin bought 0.4 to 0.5 ns of placed slack on the worst paths and
cost a quarter of a percent of cell area, no measurable power and half a minute
of run time. It could not be met (266 lane endpoints stayed under 1.55 ns), and
slack at sign-off is set by the ECO rounds, so it buys room for the later stages
rather than slack at the end. The top ended with 1.0% more cell area, which these
runs cannot separate from their other changes. The derived 1.95 ns (17% of the period) asks for more of
the same on run "Lane W2".

Weak drivers on long nets
~~~~~~~~~~~~~~~~~~~~~~~~~

Repair never looks at a path that meets its margin, and synthesis maps nearly
every gate at drive 1 (48,042 of the 50,896 signal drivers in the placed lane). Such a
path keeps whatever drive-1 gate drives a long net, and that gate carries the
wire estimate's error in full. The worst loss of run "Lane 6" was the copy
engine's write entries, whose path from ``u_copy/s3[4]`` held six such drivers:

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 12 12 10 14

   * - Driver
     - Cell
     - Load at placement (pF)
     - Load at global route (pF)
     - Extracted load (pF)
     - Routed net (um)
     - Delay at placement, global route, extracted (ns)
   * - ``u_copy/s3[4]``
     - ``sg13g2_sdfrbpq_1``
     - 0.121
     - 0.127
     - 0.151
     - 664
     - 0.81, 0.88, 0.97
   * - ``fanout28661``
     - ``sg13g2_buf_1``
     - 0.172
     - 0.181
     - 0.171
     - 885
     - 1.00, 1.10, 1.08
   * - ``u_copy/_09316_``
     - ``sg13g2_mux4_1``
     - 0.098
     - 0.107
     - 0.117
     - 524
     - 0.67, 0.73, 0.77
   * - ``u_copy/_09441_``
     - ``sg13g2_a21oi_1``
     - 0.093
     - 0.100
     - 0.137
     - 521
     - 0.96, 1.05, 1.37
   * - ``u_copy/_09445_``
     - ``sg13g2_a221oi_1``
     - 0.063
     - 0.065
     - 0.070
     - 293
     - 1.15, 1.17, 1.39
   * - ``u_copy/_09898_``
     - ``sg13g2_o21ai_1``
     - 0.045
     - 0.047
     - 0.052
     - 210
     - 0.63, 0.66, 0.71

The tree stage estimates the same loads as placement to within 0.01 pF. The
``a21oi_1`` net is routed at its pin-box length, and its extra 0.04 pF is
coupling to the dense wiring around it. That gate and the ``a221oi_1`` that its
1.2 ns slew feeds lost 0.64 ns between them, most of the 0.72 ns that the
endpoint lost from global routing. Of the 1,979 drive-1 drivers in the placed
lane that drive more than 0.04 pF on a path under 3.0 ns, the longest drove
1,125 um (0.204 pF).

Placement and the tree stage therefore size such drivers after their setup repair
(``flow/scripts/weak_drivers.tcl``, settings ``INFL_WEAK_DRIVER_*`` in each level's
``config.mk``). Every drive-1 driver on a path with less than 3.0 ns of setup
slack gets at least one unit of drive for each 0.04 pF of estimated load: it
is sized up to the smallest twin of enough drive, or to the strongest twin there
is, and a cell without a stronger twin (``mux4``, ``o21ai``, ``a221oi``, ``a22oi``
and a few more) gets a buffer at its output that drives the net. The bars come
from the figures above:

- 0.04 pF for each unit of drive keeps a weak stage's error within about 0.17 ns
  at the estimate's 99th percentile, against 0.6 ns for the ``a21oi_1`` above. It
  is a load, not a length, so it holds on any outline.
- 3.0 ns of slack covers every endpoint that ended among the lane's 500 worst
  on run "Lane 6" (2.42 ns at most at placement) with room for the largest
  loss. Paths with more slack cannot fall among the worst, and leaving them
  alone keeps the change to about 2,000 cells.
- Nets into a register's clock pin, delay cells and held cells are left alone.

On run "Lane W1" the rule sized 1,819 drivers and buffered 160 at placement
(5,850 um2, 0.6% of the cell area), and sized 80 and buffered 5 after the tree
(221 um2):

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Lane figure
     - Run "Lane 6"
     - Run "Lane W1"
   * - Drive-1 drivers over 0.04 pF on paths under 3.0 ns, placement
     - 1,979
     - 15
   * - The same after the tree
     - 2,232
     - 5
   * - Longest drive-1 net on such a path, placement
     - 1,125 um, 0.204 pF
     - 213 um, 0.040 pF
   * - Placed slack (ns)
     - +0.99
     - +1.00
   * - Design area at placement, with macros (um2)
     - 2,994,320
     - 3,000,169
   * - Tree stage slack, setup and hold (ns)
     - +0.79, +0.10
     - +0.80, +0.10
   * - Global route slack (ns)
     - +0.355
     - +0.356
   * - Slack on the extracted block before the ECO rounds (ns)
     - +0.499
     - +0.726
   * - Worst loss, placement, tree stage, global routing (ns)
     - 1.225, 0.976, 0.716
     - 1.022, 0.427, 0.057

Nets across the strip
~~~~~~~~~~~~~~~~~~~~~

The lanes leave a top net no room over them, so a net from the east region to
the west region crosses each lane in the corridor. Placement repair still buffers
such a net along its straight line, and on run "Mend 3" it left the status
pipeline's repeaters (``bytes_west``, ``failed_west``) in the channels at about
half the lanes' height. Each hop then climbed the channel on ``Metal4``, ran
along the corridor on ``Metal5`` and climbed back:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Net of ``bytes_west[2]``'s path
     - Routed ``Metal4`` (um)
     - Routed ``Metal5`` (um)
     - Global route (pF)
     - Extracted (pF)
   * - Behind ``place19017`` (``sg13g2_buf_4``)
     - 2,099
     - 1,905
     - 0.560
     - 0.756
   * - Behind ``place19015`` (``sg13g2_buf_2``)
     - 1,482
     - 1,914
     - 0.470
     - 0.674

Global routing follows the same tracks (guides within 4% of the routed length on each layer),
so the difference is coupling in the channel's and the corridor's dense wiring,
which the layer table, an average over the whole top, does not hold. The
endpoint lost 2.006 ns from placement, whose estimate took the straight line,
and 1.543 ns from global routing.

The top's placement repair therefore moves every buffer and inverter that stands
in a channel above the corridor, on a net that reaches more than 1,000 um, to
the corridor right under it, and sizes it to drive 8 or more
(``flow/scripts/corridor_repeaters.tcl``, settings ``INFL_CORRIDOR_SPAN`` and
``INFL_CORRIDOR_DRIVE``). A ring bus between two lanes spans one channel, so it
is never moved. Drive 8 follows the weak-driver bar of 0.04 pF a unit of drive for
a lane's length of corridor wire (about 0.3 pF). The move comes ahead of the
placement's setup repair, so that repair and every later estimate see the
corridor route. On run "Mend 3"'s placed database the step moved 60 repeaters
and sized up 31 of them. In a timing session of that database at the slow
corner alone, the estimated slack of ``bytes_west[2]`` went from +4.07 ns to
+4.29 ns, and the worst slack from +1.54 to +1.91 ns.

Merger output registers
~~~~~~~~~~~~~~~~~~~~~~~

At the top, placement lost 1.289 ns on the merger's output data
(``u_merger/m_axis_tdata[48]``, run "Top 11"). Its path starts at
``m_axis_tready`` on the east edge, next to the merger, and its drivers are
strong (``sg13g2_buf_8`` and ``sg13g2_buf_16`` at the port, ``sg13g2_buf_4`` on
the 1,180 um net to the data registers). The wire to the east ports lost only
0.10 ns, and the scan port buffers are not on it. The loss is 0.40 ns of clock,
since these registers are clocked 0.4 to 0.5 ns before the mean arrival that the
port budget counts from, and 0.82 ns from one ``sg13g2_dlygate4sd3_1`` that hold
repair put on the port's trunk in front of every output register. Without it
``u_merger/state[1]``, whose minimum input delay of 0.0 ns counts from the mean
arrival, kept 0.075 ns of hold slack at the fast corner, 25 ps short of the
flow's hold margin, and the cell that closed those 25 ps costs 0.86 ns at the
slow corner.

The hold repair after the tree therefore takes only ``sg13g2_dlygate4sd1_1`` at
the top (``INFL_HOLD_CELLS``). Repeated on run "Top 11"'s tree-stage database with
its hold cells removed, it used 527 cells (7,650 um2) in place of 208
(4,915 um2), met the same hold margin, and gave ``m_axis_tdata[48]`` 1.82 ns of
tree-stage slack in place of 1.43 ns, and ``u_merger/carry[7]`` 1.15 in place of
0.73 ns. The lane keeps all three delay cells: there the shortest alone doubled
the hold cells (1,888 against 849, 13,500 um2 more) in the same kind of session
on run "Lane 6", and changed the setup slack of neither worst-loss endpoint
checked (the copy engine's write entries and the bit reader's window).


Timing ECO
----------

``flow/scripts/eco.tcl`` repairs a routed level on the sign-off command's own
extraction at its slow and fast corners (``signoff run --only parasitics``),
routes again every net whose pins changed, repairs antennas and refills. The
first round reroutes the nets that it adds, whose parasitics it only estimated,
so a second round on the new extraction follows, and a third, without
``repair_design``, repairs only what the second round's rerouting left.
``make lane-eco`` and ``make top-eco`` run the rounds as the ``eco``, ``eco2``
and ``eco3`` variants, each a file target of its own. Each round's electrical
mend (below) follows its hold repair, so a buffer that it adds can leave a hold
miss that only a later round repairs. The lane therefore has a fourth round,
``eco4``, like the third but without the late clocks, and its final views are
the fourth round's; the top's final views are its third round's.

The rounds leave room for the metal fill, which sign-off's extraction leaves
out (Fill capacitance bound). In run "Candidate 1.1" the top's first round,
whose hold repair (0.15 ns margin) could spend setup down to zero, took the
merger's paths from +1.22 ns to +0.30 ns. The top ended at +0.521 ns at
sign-off and -0.107 ns with the fill bound at ``u_merger/pending[61]``: fill
adds 0.41 ns to the capture clock of the merger's registers at the east end,
which the check does not credit. The top's hold repair therefore keeps setup
above a floor (``INFL_ECO_HOLD_SETUP_MARGIN``). At 0.6 ns, in run "Mend 2",
the top ended at +0.601 ns at sign-off and -0.009 ns with the fill bound at
``u_merger/carry[0]``, where fill on the launch clock and the data costs
0.61 ns and the 0.45 ns on the capture clock is not credited, so the floor is
now 0.7 ns. Raising the setup repair's own
margins instead is not possible here: in the same run, each size-up move of
``repair_timing`` on the routed top stopped OpenROAD with a segmentation
fault in ``GlobalRouter::addDirtyNet`` (incremental global routing, which the
resizer starts for its parasitics once a SPEF is read). Setting the placement
estimate as the source first and reading the SPEF again stopped repair with
EST-0104 (inconsistent parasitics state). Setup repair in the rounds keeps its
small margins, and in runs "Closure 6", "Trial 1.1" and "Candidate 1.1" it
never had a miss to size for until the crash. The lane's margin with fill is
thin: +0.027 ns in run "Candidate 1.1" (+0.255 ns at sign-off, the bit
reader's window losing 0.23 ns to fill on its data).

Run "Top 11" had a fourth round at the top for the clock of a few status
registers in the channel between lanes 0 and 1, which hung from the west
region's tree by 1.3 mm of wire and reached sign-off 0.525 ns after the mean
(bar 0.50 ns). The top's tree script now gives registers between the regions a
root of their own in the nearest channel (Top clock), so the round is gone.

The same repair now runs in the lane's third round (``INFL_ECO_LATE_CLOCK``
0.40 ns, ``INFL_ECO_CLOCK_CELL`` ``sg13g2_buf_16``). Run "Candidate 1.1"'s lane
failed sign-off's port-register skew at the slow corner, 0.513 ns: eight
``u_copy/u_writes`` registers behind a 0.3 pF branch of the copy clock's tree
in the column beside the banks, the latest registers of runs "Closure 6" and
"Trial 1.1" too (0.439 and 0.457 ns), moved about 50 ps by routing alone. The
round takes the clock pins of every register on ``clk`` with the slow corner
of sign-off's extraction and the constraints' late derate, and for each
register more than 0.40 ns after their mean it puts a repeater at the middle
of the longest wire on its clock path and moves that wire's driver one level up
the tree, where the upper net has fewer than eight pins
(``infl_speed_late_clocks``). On that run's databases it changed one path,
moving ``clkbuf_5_21_0_copy_clk`` up a level, and sign-off's skew fell to
0.366 ns (``runs/candidate_1_1.rst``).

In the ECO, ``repair_design`` sizes the buffers that it adds on wire-load
models (EST-0027), which see no wire, and it put a drive-1 buffer on 6 mm of a
merger net of the top (run "Top 9"). The third round therefore leaves it out
and mends such nets by ``repair_timing``, which sizes on the extraction. In
run "Candidate 1.1" the second round still put an ``sg13g2_buf_1`` on 0.632 pF
of a merger-to-west net (3.99 ns of slew, -0.351 ns at ``bytes_west[6]`` on
the next extraction), and the third round's first size-up move on that path
crashed OpenROAD (signal 11 in ``GlobalRouter::addDirtyNet`` under
``dbInst::swapMaster``; not explained). ``repair_design`` in an ECO round may
therefore add no ``sg13g2_buf_1`` or ``sg13g2_buf_2`` (``ECO_WEAK_BUFFERS``);
the same round then added that buffer as ``sg13g2_buf_8``, and the third round
had nothing to size. Every
cell on a port net is held out of the setup and electrical repair, and a
missing scan port buffer is put back first. Hold repair, which only adds cells,
runs with the port cells free and the port nets held instead, because with a
port buffer held it tried to buffer the port itself and stopped (RSZ-3009 on
``scan_in[0]``, run "Lane 6").

After hold repair, ``flow/scripts/eco_electrical.tcl`` mends what the timer's
own checks list on the extraction (``report_check_types`` for capacitance, slew
and fanout), because ``repair_design`` here sees no wire and counts no edge
diode: it sizes a driver over its capacitance or slew limit to the next drive
of its family, or buffers it at its pin at the strongest, and moves the farther
half of a fanout miss's loads behind a buffer at their middle, each diode with
the gate beside it. On run "Closure 4" the lane's sign-off failed on one and2_1
at 308.7 fF against 300 fF, which the ECO had not seen; on that database the
step sized it to and2_2. Port cells and nets that the round holds are left, and
named, as is a miss on a port or on a pin that a port drives; a name in the
timer's report that is neither a pin nor a port stops the round. The step takes
each cell, net and pin from the timer to the database by handle, since the
database keeps the escapes of a netlist name (``u_dec.state_q\[3\]``) that the
timer drops. ``make eco-names`` (part of ``make test``) runs the step on a small
netlist of such names with one fanout, one capacitance and one port-driven
slew miss.

Before repair, the round buffers every SRAM output whose extracted load at the
slow corner passes 51.2 fF, the SRAM's 64 fF limit less the 20% repair margin.
``repair_design`` leaves these nets alone, because it judges them by its own
wire estimate, which puts a long bank output under the limit that extraction
shows it over. The buffer is placed at the SRAM pin and drives the rest of the
net.

Fill capacitance bound
----------------------

Metal fill goes into each level's GDS after its last ECO round (Metal fill), and
the sign-off command extracts the database without it. The fill-timing check
(``make fill-bound``, one of the own checks) therefore times each level again
with the fill's capacitance added on the pessimistic side of each check: to the
launch clock and the data of a setup check at the slow corner, and to the
capture clock alone of a hold check at the fast corner.

By default the check takes the capacitance of the fill that is actually drawn,
extracted with the sign-off command's own tool and rules (Timing with the drawn
fill). Two bounds from the extraction rules were tried first, and neither can
serve:

- The minimum-spacing bound per layer (about 0.2 fF/um, Bound per layer) puts
  fill at minimum spacing beside, below and above every wire along its whole
  length. On run "Closure 6" it takes setup to -4.94 ns at the lane and
  -5.92 ns at the top, far beyond what the flow can repair.
- The bound by class keeps fill away from the nets of critical paths and the
  clock networks, at the distance where the rules give a neighbour no
  capacitance. Timing then passes, but the keep-away takes so much room that
  the lane's Metal2 and Metal3 fall below the kit's 35% global minimum (29.8%
  and 33.0%, estimated on run "Closure 6"), and the density rules are not
  loosened for timing.

The drawn fill keeps only the fill script's own spacing from every wire, so
every layer meets its density, and its extracted capacitance is what the check
adds. On run "Closure 6" it added 8.1% to the lane's wire capacitance and 15.7%
to the top's, about a tenth of the minimum-spacing bound. The lane passes with
it. The top missed hold by 0.090 ns at input paths, whose capture clock gains
the fill on the whole clock spine (0.142 ns at most). The top's flow constraints
(``flow/infl/flow.sdc``) therefore repair hold at the inputs with 0.15 ns of
room for the fill, a lower minimum input delay that only the flow's repair
reads. Sign-off keeps its own budgets. On run "Trial 1.1", built with that
margin, the inputs passed with the fill, but the top still missed hold by
0.056 ns at lane 0's ring inputs (164 endpoints), whose capture clock gains
0.109 ns of fill on the spine and the lane legs, with setup at +0.290 ns.
The top's ECO rounds therefore keep 0.15 ns of hold margin
(``ECO_HOLD_MARGIN_infl`` in ``flow/flow.mk``) in place of the lane's 0.05 ns.
No run has been made with that margin yet.

Bound per layer
~~~~~~~~~~~~~~~

``flow/platform/fill_capacitance.py`` derives both bounds from the kit's OpenRCX
rules (``IHP_rcx_patterns.rules``, which the sign-off command extracts with) and
writes ``flow/platform/fill_capacitance.csv``. Each table of the rules gives,
for one layer in one context of layers below and above, the coupling and the
ground capacitance per side against the distance to a neighbour on the same
layer. OpenRCX takes a neighbour beyond the table's last row as no neighbour.

For a wire of minimum width, the minimum-spacing bound is the capacitance that
the rules give it with grounded fill at the layer's minimum spacing on both
sides, in the context that gives the most, less what they give the same wire
with no neighbour, in the context that gives the least. The script also draws
both cases as test wires 100 um long, with crossing wires at minimum pitch on
the layers below and above for their fill, extracts them with OpenRCX, and keeps
the larger of the two figures, rounded up.

The keep-away of a layer is the least distance from which no row of any of its
tables gives more capacitance than the table's last row. Closer rows are not
monotonic in this kit (a Metal2 neighbour at 2.1 um over Metal1 gives less than
one at 2.52 um), so the distance is taken over every row beyond it. Fill at the
keep-away adds nothing beside the wire. It can still change the wire's context:
fill two or more layers away may stand directly below or above a protected wire
where no routing does, and OpenRCX then reads the wire in a context with that
layer. The protected bound is the largest rise of the last row's ground
capacitance, on both sides, that such fill can cause, from any context of the
layer to the context with a fill layer added nearer than the one it had. The
test structure for it keeps fill at the keep-away on the wire's own and adjacent
layers and covers the layers two away with crossing wires.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width, spacing (um)
     - Minimum-spacing bound (fF/um)
     - Keep-away (um)
     - Protected bound (fF/um)
   * - Metal1
     - 0.16, 0.18
     - 0.183
     - 1.80
     - 0.006
   * - Metal2
     - 0.20, 0.21
     - 0.200
     - 2.52
     - 0.012
   * - Metal3
     - 0.20, 0.21
     - 0.204
     - 2.52
     - 0.012
   * - Metal4
     - 0.20, 0.21
     - 0.207
     - 2.52
     - 0.010
   * - Metal5
     - 0.20, 0.21
     - 0.202
     - 2.52
     - 0.010
   * - TopMetal1
     - 1.64, 1.64
     - 0.167
     - 13.12
     - 0.033

The fill beside the wire gives most of the minimum-spacing bound (0.181 to 0.193
fF/um on Metal1 to Metal5 over the substrate, 0.106 on TopMetal1). Fill
covering the layers below and above adds the rest. The protected bound is about
5% of it on Metal2 to Metal5, and 20% on TopMetal1, whose context over Metal4
fill rises most. The test wires give at most the rules' figure, and up to
3.1 aF/um less. The bounds rest on these assumptions:

- Fill is grounded. Floating fill puts its coupling in series with its own
  capacitance to the layers around it, so it adds less.
- Fill stands beside the whole length of every wire, on both sides, and covers
  the layers below and above fully, where the keep-away allows. The kit's fill
  rules (1 um minimum width, density limits) keep real fill well below this.
- Fill on the layer below or above a protected wire, at a lateral distance d
  from it, adds no more than fill on the wire's own layer at the same distance,
  because it is farther away and faces the wire only with its edge. At the
  keep-away that is nothing. The rules agree: their diagonal tables between fill
  layers hold no coupling. The script stops if one does, and was seen to stop on
  a copy of the rules with one Metal2 row changed.
- OpenRCX reads a wire's context from the nearest layer that covers it below and
  above, so fill two or more layers away counts only where nothing nearer covers
  the wire.
- Every wire of both levels is at minimum width. The clock tree's upper nets
  keep twice the spacing from other wires, but fill may still stand at the
  minimum, so they take the same bound.
- The bound scales with the corner as the extraction does (the SPEF's
  capacitance unit is 1.12 pF at the slow corner and 0.88 pF at the fast corner).
- TopMetal2 carries no signal and no fill. A net on a layer without a bound
  fails the check.

``fill_capacitance.py`` also writes ``flow/fill_keepaway.json``. No script of
the flow reads it: the fill script (``scripts/metal_fill.py``) keeps no distance
from protected wires, since the default fill-timing check times the drawn fill.
The file records the keep-away that the protected-net alternative below would
need. For each fill layer it gives the distance to keep from protected
wires on that layer and on the layers directly below and above, each at the
wire's own layer's keep-away, measured from edge to edge.

Protected nets
~~~~~~~~~~~~~~

``scripts/fill_protect.py`` (``make fill-protect``) lists the protected nets of
a routed level in ``build/fill_protect/LEVEL/protected_nets.txt``, one net a
line with its name as in the database and the DEF. The list's header gives the
SHA-256 of the database that it was made from. The script gives every net of
the sign-off command's slow SPEF the minimum-spacing bound and each clock net
the protected bound, times setup at the slow corner in each mode as the bound
check does (``scripts/fill_protect.tcl``), and takes each net's worst slack over
its pins and ports. A net is protected if:

- it belongs to the clock network of either clock in either mode, from the clock
  source through buffers and clock gates to the register and macro clock pins,
  or the tree builder marked it as a clock net, or
- its worst setup slack is below the margin, ``INFL_FILL_PROTECT_MARGIN``
  (0.1 ns unless set).

The script fails if the timer's clock network holds a net that the database
does not mark as a clock net, because the selection would then have given it
the wrong bound. It also writes ``summary.txt`` with the protected share of the
wire on each layer. It was seen to fail on an empty SPEF folder.

The selection is sound for setup, given that no path gets faster when one of its
nets gains capacitance. The check below does not rest on this argument, since
it times both classes directly, but the argument is why a small margin will do.

- A path with an unprotected net passes through a net whose worst slack in the
  selection was at least the margin, so the path's own slack was at least the
  margin. With the bound of each class, none of its launch and data nets carries
  more than in the selection, and its clock nets carry the same. It loses only
  the capture branch's credit, which the check takes out. On run "Closure 6"
  that credit was at most 59 ps at the lane and 98 ps at the top, so the margin
  must stay above it.
- A path whose every net is protected carries only the protected bound, about
  5% of the minimum-spacing bound, so it stays near its slack without fill.

Every path that the selection showed negative is of the second kind. For hold,
the capture clock is protected, so it gains only the protected bound.

Timing with the bound
~~~~~~~~~~~~~~~~~~~~~

``scripts/fill_bound.py`` (``make fill-bound``, one of ``make own-checks``)
applies the bound of each net's class to a routed level.
``scripts/fill_bound_wires.tcl`` sums each net's routed length on each layer
from the database's wires, and the net's fill is that length times its class's
bound on the layer. The check reads the protected list of the level
(``--protected``), and fails if it is missing, names another database or names
a net that is not routed in it. With ``--no-protected`` every net takes the
minimum-spacing bound. The check then writes a copy of the sign-off command's
SPEF of each corner in which each net's fill is added to its ground capacitance,
spread over the net's nodes in proportion to the ground capacitance that they
already carry. OpenSTA times an annotated net from its parasitics alone, so a
load set by ``set_load`` would not reach it. Without ``--spef``, the check first
runs ``signoff run signoff/LEVEL.toml --only parasitics`` into its own folder,
so that it never reads a sign-off run in progress. ``make fill-bound`` runs
``make fill-protect`` first and times each level on the extraction that chose
its protected nets.

``scripts/fill_bound.tcl`` times each mode at each corner twice, on the
sign-off SPEF and on the filled copy, with the sign-off command's set-up
(``scripts/fill_session.tcl``): the derived platform's Liberty (at the top, the
lane's views), the routed database, the SPEF read before the mode's SDC and
again after it, ``clock_tree_built`` set, clocks propagated, on-chip variation,
and recovery, removal and clock gating checks. The check compares its worst
slack without fill with the sign-off report's figures when that report judged
the same database, and fails on a difference of more than 5 ps. For each
endpoint it then takes:

- setup at the slow corner: the slack with every net filled, less what the
  capture clock gained after the point where it parts from the launch clock,
- hold at the fast corner: the slack without fill, less what fill adds to the
  capture clock after that point.

Before that point the launch and capture clocks run on the same wires, so fill
there moves both alike and the common-path credit stands. A path from an input
port shares no pin with its capture clock and takes the capture clock's whole
gain. The report also gives the slack with the whole capture gain taken out
(column ``Whole gain``). The check fails on a negative slack, on a sign-off
figure that it does not reproduce, on a missing file, on a driver whose net has
loads but no parasitics, on an unparsed line and on a session that does not
finish. It was seen to fail on a missing SPEF folder, on a SPEF cut short inside
a net (``a *D_NET has no *END``), on the minimum-spacing bound on every net
(below), on a missing protected list, on a list whose database digest was
changed (``was made from another database``) and on a list with a net name that
the lane does not hold (``1 protected nets are no routed net``). With the bound
scaled to 1% (``--scale 0.01``) and no protected list the lane passed, at
0.345 ns setup and 0.050 ns hold.

On run "Closure 6", ``fill_protect.py`` took 51 s on the lane with two sessions
side by side and 79 s on the top with one, and ``fill_bound.py`` took 161 s and
285 s. The extraction, when the scripts run it, takes about two minutes more.

Slack with the bound
~~~~~~~~~~~~~~~~~~~~

The figures below are from run "Closure 6" (sign-off's own SPEF of the final
databases) with a margin of 0.1 ns. The selection's setup slack with the
minimum-spacing bound on every data net was -4.880 ns at the lane and
-4.155 ns at the top (func mode).

.. list-table::
   :header-rows: 1

   * - Level
     - Nets protected
     - Clock nets
     - Below the margin
     - Wire protected
     - Metal2, Metal3, Metal4, Metal5
   * - ``infl_lane``
     - 19,361 of 51,597 (37.5%)
     - 1,773
     - 17,588
     - 1,210 of 4,293 mm (28.2%)
     - 35.3%, 32.7%, 32.4%, 15.2%
   * - ``infl``
     - 8,884 of 46,267 (19.2%)
     - 1,354
     - 7,530
     - 673 of 2,594 mm (26.0%)
     - 25.3%, 25.3%, 27.6%, 24.3%

The top protects 4.6 of its 8.3 mm of TopMetal1 as well. With the bound of each
class, the check passes at both levels. Without fill its slack equals the
sign-off figures. The column at minimum spacing gives every net the
minimum-spacing bound (``--no-protected``).

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup at slow, no fill (ns)
     - Setup, minimum spacing (ns)
     - Setup, by class (ns)
     - Hold at fast, no fill (ns)
     - Hold, minimum spacing (ns)
     - Hold, by class (ns)
   * - ``infl_lane`` func
     - 0.399
     - -4.936
     - 0.066
     - 0.055
     - -0.321
     - 0.040
   * - ``infl_lane`` shift
     - 15.901
     - 13.610
     - 14.815
     - 0.053
     - -0.334
     - 0.036
   * - ``infl`` func
     - 1.252
     - -5.916
     - 0.201
     - 0.053
     - -0.609
     - 0.016
   * - ``infl`` shift
     - 14.492
     - 9.539
     - 11.202
     - 0.053
     - -0.609
     - 0.016

By class, the bound puts 640 pF on the lane's 4.29 m of signal and clock wire
and 398 pF on the top's 2.59 m, against 872 pF and 528 pF at minimum spacing.
The lane's worst setup paths are still in the decode loop
(``u_decoder/state_q[8]``, 0.404 ns without fill). All 55 nets of that path are
protected, and its capture branch gains 3 ps. The top's worst ends at
``u_scanner/pass_bits[0]`` (2.704 ns without fill), with 31 of its 67 nets
unprotected, which take 2.5 ns at minimum spacing. In hold, the protected
capture branch gains at most 28 ps at the lane and 42 ps at the top, against
0.46 ns and 0.66 ns at minimum spacing.

The bound holds only for fill that keeps the keep-away from every net in the
list. A new database needs a new list, and the check refuses a list made from
another one.

The keep-away takes room from the fill. On the lane of run "Closure 6", fill
that keeps it from the 19,361 protected nets covers 4.20% of the die on Metal2
and 3.86% on Metal3, against 9.69% and 8.90% without it. With the routed metal
(25.6% and 29.1%), the lane then reaches about 29.8% on Metal2 and 33.0% on
Metal3, below the kit's global minimum of 35%. Metal1, Metal4, Metal5 and
TopMetal1 stay above their minima, at about 36.3%, 35.3%, 40.2% and 38.1%.
These are estimates that add the fill's area to the kit deck's figures for the
unfilled lane. The deck was not run on the filled lane or on the top with the
keep-away.

The top times each lane by its Liberty view, which carries no fill. The lane's
own paths, and its side of each ring path, are bounded by the lane's check
against its port budgets.

Timing with the drawn fill
~~~~~~~~~~~~~~~~~~~~~~~~~~

Once a level's GDS holds its fill, you can time the fill that is actually drawn
in place of the bound. ``scripts/fill_extract.py`` (``make fill-extract``)
extracts the final database twice with OpenRCX, set up as the sign-off command
sets it up: the kit's rules, its cut resistances and the nominal corner, read
from the script that sign-off's parasitics step writes beside its SPEF. The
first extraction takes the database as it is. The second adds every fill shape
of the filled GDS (datatype 22 in the level's top cell, Metal1 to TopMetal1) as
a special wire of one new net of type ground. OpenRCX takes the wires of a
supply net as ground, so the fill is grounded, which bounds floating fill from
above. For each signal and clock net the script writes the total capacitance
with fill less the total without, ground and coupling together, in fF at the
nominal corner (``build/fill_extract/LEVEL/added.tsv``, with the SHA-256 of the
database). ``--per-layer`` extracts once more for each layer's fill alone.

The script fails if the extraction without fill differs from the sign-off SPEF
in any net's total, if the GDS holds no fill or is another level's, if the
database does not take every shape, and if a net loses more than 0.5 fF with
the fill (``--loss-limit``). It was seen to fail on the lane's unfilled GDS
(``holds no fill on datatype 22``), on the top's filled GDS given for the lane,
on the top's sign-off SPEF given for the lane (``differs ... on 51597 nets``)
and on the lane's own fill with a limit of 0.01 fF (``u_copy/_04955_ loses
0.028 fF``). Activ fill is not extracted, because the rules hold no layer below
Metal1. The top's database holds each lane as its abstract, so the top's
extraction sees only its own fill outside the lanes, and the lane's check
covers the fill inside them.

``fill_bound.py --added FILE`` then adds each net's extracted figure where it
would add the bound, on the same side of each check, and it scales with the
corner's capacitance unit as the bound does. A net that lost capacitance keeps
its own. The file must name the database being timed. Given a protected list
as well, the protected nets take their protected bound and every other net its
extracted figure, which estimates the drawn fill once it keeps away from the
list. ``fill_protect.py --added FILE`` chooses the list with the extracted
figures on every net but the clock nets. ``make fill-bound FILL_BOUND=extracted``
runs ``make fill-extract`` and times both levels with ``--added``, and is the
default. ``FILL_BOUND=class`` times the bound by class instead.

On run "Closure 6" the fill of each level was drawn at the fill script's own
spacing, with no keep-away. The lane's fill is 739,806 shapes (4.14 mm2 over
all layers), and the top's own fill outside the lanes 766,642 shapes
(4.71 mm2). The extraction with fill took 57 s at the lane and 59 s at the
top, and the one without 17 s. Sign-off's parasitics step, when the script
runs it, took 176 s more at the lane. The timing with ``--added`` took 177 s at
the lane and 157 s at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Without fill (pF)
     - Added (pF)
     - Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1 alone (pF)
     - Largest on one net (fF)
     - Nets that lose
   * - ``infl_lane``
     - 756.6
     - 61.0 (8.1%)
     - 3.9, 7.5, 12.8, 18.5, 12.0, 11.0
     - 44.5
     - 134, at most 0.028 fF
   * - ``infl``
     - 394.4
     - 62.0 (15.7%)
     - 5.0, 8.6, 18.5, 18.2, 13.7, 4.8
     - 237.1
     - 73, at most 0.027 fF

The layers alone add more than all of them together (65.7 and 68.6 pF), since
fill on one layer screens a wire from fill on the next. The drawn fill adds 7%
of the minimum-spacing bound at the lane (872 pF) and 12% at the top (528 pF).
The bound assumes fill at minimum spacing along the whole of every wire, which
the drawn fill is far from.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup at slow, drawn fill (ns)
     - Worst setup endpoint
     - Hold at fast, drawn fill (ns)
     - Worst hold endpoint
   * - ``infl_lane`` func
     - 0.037
     - ``u_decoder/state_q[7]``
     - 0.034
     - ``u_store/g_bank[0].u_sram/u_macro/A_BM[7]``
   * - ``infl_lane`` shift
     - 15.689
     - ``u_drain/u_beats/entries[49]``
     - 0.029
     - ``bc[90]``
   * - ``infl`` func
     - 0.638
     - ``u_merger/carry[5]``
     - -0.090
     - ``u_ingress/fifo_data[0][14]``
   * - ``infl`` shift
     - 13.853
     - ``scan_out[9]``
     - -0.090
     - ``u_ingress/fifo_data[0][14]``

The lane passes with its drawn fill. Its decode loop loses 0.36 ns of setup,
from 0.399 ns to 0.040 ns before the capture branch's 3 ps is taken out. The
top fails hold on the stream input registers. Their paths start at an input
port, so they share no clock pin with the capture clock and take its whole
gain, 142 ps. Most of it comes from the west spine of the top's clock, whose
long nets carry 10 to 43 fF of fill each (``clk_root_out``,
``clk_west_out_1_out`` to ``clk_west_out_7_out``, ``clk_west_back_1_out`` to
``clk_west_back_7_out``, ``clk_west_up_1_out``). The 21 spine nets of both
sides carry 438 fF.

A keep-away from the clock networks closes it. ``fill_protect.py --added`` with
the 0.1 ns margin protects 1,356 nets of the top (its 1,354 clock nets and two
more), 164 of 2,594 mm of wire (6.3%, and 8.5%, 6.9%, 4.4%, 1.5% of Metal2 to
Metal5), against 26.0% by class. With those nets at the protected bound and the
drawn fill on the rest, the top's setup is 0.931 ns and its hold 0.016 ns in
both modes. Keeping fill away from the 21 spine nets alone (0.37% of the wire)
leaves -0.022 ns at ``u_lane0/scan_in[0]``, whose capture branch runs on the
lanes' clock nets. Keeping it from the 158 clock nets that the drawn fill gives
more than 5 fF (1.95% of the wire) gives 0.921 ns setup and 0.012 ns hold. The
lane needs no keep-away, and its list would hold 1,835 nets (4.4% of its wire).

The keep-away takes fill from the top's own area. Measured on the drawn fill
with the distances of ``flow/fill_keepaway.json``, the fill shapes that touch
the keep-away of the 158 clock nets cover 0.66% of the top's die on Metal2,
0.65% on Metal3 and 0.88% on Metal4 (0.42%, 0.39% and 0.55% if they are cut
back rather than dropped). For all 1,356 protected nets it is 1.37%, 1.59% and
1.70%. The top's density falls by about these figures. All of this is an
estimate: the fill was not drawn again with the keep-away, so the timing takes
the protected bound on the kept nets, and the density deck was not run.

Abstract views
--------------

``flow/scripts/abstract.tcl`` writes a level's LEF and one Liberty view a
session, at the slow, fast and typical corners, from its final database. With
several corners loaded in one session, ``write_timing_model`` gave the fast view
the slow corner's clock-to-output. The constraints are the flow's own
(``6_final.sdc``), read without their driving cells, which the model would count
into every arc. The LEF is written by ``write_abstract_lef
-bloat_occupied_layers``, which obstructs every layer that the level uses over
the whole outline.

Each corner is timed on the sign-off command's own extraction of the database
at that corner: maximum RC at the slow corner, minimum RC at the fast one and
nominal at the typical one. ``LEVEL_VIEWS`` in ``flow/flow.mk`` runs ``signoff
run signoff/LEVEL.toml --only parasitics -D database=...`` into a folder of its
own (``build/views/infl_lane``, ``build/views/infl`` and
``build/views/infl_lane-routed`` for the routed lane before its ECO rounds).
The ``database`` entry of ``[vars]`` names the database to extract, so the
extraction does not depend on where ``final.odb`` points while ECO rounds run
beside it. An extraction takes 2 to 5 minutes a level. On run "Closure 6" this
extraction equalled the sign-off run's own SPEF of each corner in every line but
the date, and the hand-off SPEF is another extraction of the same database.

``write_timing_model`` needs three corrections, which the script makes in the
view it has written:

- The clock tree path of a clock pin is the wire and buffer delay to the sink
  with the extreme latency, without the clock tree path of a block at that
  sink. At the top it left out the lanes' own trees. The script writes the
  whole insertion delay from ``report_clock_latency
  -include_internal_latency`` in its place, without derates like the other
  delays of the view.
- The model leaves out the timing derates of the constraints. A chip's derate
  on the block's cell arcs covers the clock-to-output arcs, but a setup or hold
  arc is the data delay less the capture clock delay, which no derate on the
  arc restores. The script times every setup and hold arc again from its port,
  with the derates, on-chip variation and recovery checks as sign-off sets
  them (``flow/scripts/port_margins.tcl``), and writes the result in place.
- An output's load tables take the whole capacitance of the port's net, and
  the model gives the pin the block's own wire to the pin as its capacitance,
  which a timing tool adds to the load that the chip gives it. OpenSTA does:
  timing the top's slow view of run "Trial 1.1" with 0.010 pF on
  ``reg_rdata[0]`` gave 1.0104 ns, and sign-off's own timing of the block gave
  1.0111 ns. The tables are therefore left as written. The views written from
  f3ceda4 to b33df8e (run "Trial 1.1"'s) read each table again at the chip's
  load plus the wire; a timing tool then counted part of the wire twice, up to
  +421 ps at the top's ``m_axis_tkeep[7]`` (slow corner). In run "Trial 1.1"
  the lane's views, which the top's flow and sign-off read, had the same fault,
  which made the lanes' outputs late there (pessimistic for setup, optimistic
  for hold at the top). The comparison had read the arcs at the chip's load
  alone, which is why the first views seemed up to 350 ps early.

``write_abstract_lef`` writes no antenna values, so the slow session then runs
``flow/scripts/pin_antenna.tcl`` on the LEF before it takes its final name. For
each signal pin, ``clk`` and ``reg_clk`` included, it gives:

- ``ANTENNAPARTIALMETALAREA`` on each layer and ``ANTENNAPARTIALCUTAREA`` on
  each cut layer: the routed wire of the pin's net inside the level, with via
  pads counted as metal and overlaps counted once, plus the partial areas that
  the cell LEFs give for the pins on the net (for the top, the lane LEF's
  values, so a top pin that runs straight to a lane counts the lane's wire
  too),
- ``ANTENNADIFFAREA``: the edge diode beside an input, 2.0154 um\ :sup:`2`,
  and the output diffusion of the cell that drives an output,
- ``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``: the gates that the pin
  drives.

A cell pin that lists its gate area on several layers counts its largest, as
OpenROAD's antenna checker does. The script stops with an error on a port
without a net, on a cell pin whose LEF gives neither area, and on a driver
without diffusion, and the LEF then keeps its ``_bare`` name. It was seen to
fail on the lane of run "Outline 1" with the diode's ``ANTENNADIFFAREA`` taken
out of the cell LEF (``[ERROR FLW-0982] Port e_bc_stall: no LEF gives an
antenna area for sg13g2_antennanp pin A``). On the lane of run "Closure 6" it
gives every one of the 960 signal pins its wire, for example::

    PIN w_bc[0]
      DIRECTION INPUT ;
      USE SIGNAL ;
      ANTENNAPARTIALMETALAREA 0.1218 LAYER Metal1 ;
      ANTENNAPARTIALMETALAREA 0.5418 LAYER Metal2 ;
      ANTENNAPARTIALMETALAREA 5.5648 LAYER Metal3 ;
      ANTENNAPARTIALMETALAREA 4.3420 LAYER Metal4 ;
      ANTENNAPARTIALCUTAREA 0.0722 LAYER Via1 ;
      ANTENNAPARTIALCUTAREA 0.0722 LAYER Via2 ;
      ANTENNAPARTIALCUTAREA 0.0722 LAYER Via3 ;
      ANTENNADIFFAREA 2.0154 ;
      ANTENNAMODEL OXIDE1 ;
        ANTENNAGATEAREA 0.1092 ;

``write_abstract_lef -bloat_occupied_layers`` obstructs each layer only up to
the level's highest shape. In the lane that stopped 3.15 um below the top edge,
and the top of run "Trial 1.1" routed two ``Metal3`` wires over lanes 2 and 3 in
that strip, where the lane's own fill may lie. ``abstract.tcl`` therefore
rewrites each obstructed layer as one rectangle over the whole outline
(``infl_obstruct_outline``), and stops on any obstruction line that it can't
read.

``write_abstract_lef`` also obstructs ``TopMetal2`` over the top's supply
straps. ``flow/scripts/lef_straps.py`` runs after the abstract scripts and
obstructs ``TopMetal2`` only in the gaps between the straps and beyond the first
and last, so that no chip wire or fill enters the gaps. It stops, and the LEF is
removed, when a strap pin does not run from edge to edge or the outline's
obstruction is not found. On the released LEF of run "Closure 6" it stops with
``70 of 70 strap pins do not run from edge to edge``.

The clock pins have no edge diode (``INFL_EDGE_DIODE_SKIP``), so they carry
gate area and wire alone. The table gives them on run "Closure 6".

.. list-table:: Antenna values of the clock pins (run "Closure 6")
   :header-rows: 1
   :widths: 22 20 20 38

   * - Pin
     - Gate area (um\ :sup:`2`)
     - Metal (um\ :sup:`2`)
     - Layers of the wire
   * - ``infl_lane`` ``clk``
     - 2.9016
     - 284.60
     - Metal1 to Metal4 (144.6 on Metal4)
   * - ``infl`` ``clk``
     - 1.4508
     - 5.21
     - Metal1 to Metal3
   * - ``infl`` ``reg_clk``
     - 1.4508
     - 49.46
     - Metal1 to Metal3

The top's ``reg_wdata[2]`` drives no cell and has no wire beyond its pin, so it
gets no value. OpenROAD's antenna checker on the top of run "Closure 6" found no
violation with the lane LEF before or after the change.

View comparison
~~~~~~~~~~~~~~~

``scripts/view_compare.py`` (``make view-compare``, which ``make handoff``
runs) holds each level's views to sign-off's timing of the same ports. For
each corner it reads the level's final database, the extraction that the views
were timed on and the committed ``func`` constraints in a session set up as
sign-off sets its own (propagated clocks, on-chip variation, recovery checks),
without the drivers, which the views leave to the chip. Every port is launched
at its clock's edge with no delay, and each arc of the views is timed:
setup and hold at the inputs, and the latest and earliest clock-to-output at
the outputs, which it compares with the view's arc times the late and early
derates (1.05 and 0.95). An output's arc is read at the constraints' load
(0.010 pF) plus the pin's capacitance in the view, as a timing tool reads it. An arc more than 20 ps or 2% away, whichever is
larger, or one that sign-off does not time, must have its cause in
``scripts/view_compare_causes.tsv``. The check fails on such an arc without a
cause, and on a missing view, corner or SPEF, an unread Liberty group or an arc
that the session did not time. Note that setup and hold are timed by the same
procedure that corrected them in the views, so for them the check shows the
differences of the flow's constraints, the drivers and the Liberty writing.
Clock to output and the clock insertion are independent of it.

.. list-table:: Views against sign-off's timing, run "Closure 6" (views written again from its databases)
   :header-rows: 1
   :widths: 14 16 70

   * - Level
     - Corner
     - Worst difference (view less sign-off)
   * - ``infl_lane``
     - slow
     - setup and hold 0 ps, clock to output -49.5 ps (``e_dr[26]``)
   * - ``infl_lane``
     - fast
     - setup and hold 0 ps, clock to output -20.6 ps (``e_dr[72]``)
   * - ``infl_lane``
     - typical
     - setup and hold 0 ps, clock to output -31.7 ps (``e_dr[72]``)
   * - ``infl``
     - slow
     - setup and hold 0 ps, clock to output -49.1 ps (``m_axis_tdata[11]``)
   * - ``infl``
     - fast
     - setup and hold 0 ps, clock to output -20.7 ps (``m_axis_tdata[3]``)
   * - ``infl``
     - typical
     - setup and hold 0 ps, clock to output -31.7 ps (``m_axis_tdata[11]``)

Every lane arc that sign-off times lies within the tolerance. The arcs listed
with their causes are these:

- ``scan_en`` hold at both levels, which sign-off holds at 0 in ``func``, while
  the flow's constraints leave it free so that repair sees the shift paths.
- The top's ``scan_out`` outputs, whose paths ``func`` drops by a false path,
  which ``write_timing_model`` does not apply to a clocked output.
- The earliest arrival at the top's ``s_axis_tready``, which is up to 322 ps
  (slow) and 122 ps (fast) earlier than the view's single arrival, because its
  shortest path runs from ``u_ingress/ready_q`` and its longest from
  ``u_reset/east_q``. A chip's hold check at its receiver is that much
  optimistic on the views.
- The top's ``reg_rdata`` and ``reg_ack`` on ``reg_clk``, 20 to 49 ps (4 to 5%)
  below sign-off at every corner, latest and earliest alike. The cause was the
  comparison's own: it read the arcs at the constraints' load alone, without
  the pin's capacitance. Read as a timing tool reads them, every clock-to-output
  arc of the top's views of run "Trial 1.1" written without the second table
  reading (slow corner) agreed with sign-off within 1.3 ps, but
  ``s_axis_tready``'s earliest. The figures in the table above come from the
  comparison before that correction.

The check was seen to fail with the lane's slow view given as its fast view
(3,823 arcs without a cause, the worst +3,421 ps at ``e_bc[15]``), with the
slow view copied under the fast view's name (the library is
``infl_lane_slow``), and with the fast view missing.

Before the change, the views of run "Closure 6" were timed on the flow's own
extraction and written as the model gave them. Against the same session they
were off by up to -646 ps at the top and -454 ps at the lane (slow corner), in
three parts: the missing derates (about 5% of the clock latency and data delay
on every setup and hold arc, -280 ps at the top's inputs at the slow corner),
the drivers' delay into their own port wires (up to -350 ps on ``m_axis``) and
the RC corner (maximum RC moved the lane's slow clock-to-output by +34 to
+240 ps, minimum RC its fast one by -17 to -104 ps).

.. list-table:: Top's clock insertion at ``clk`` in its views (run "Closure 6")
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - As ``write_timing_model`` wrote it
     - Written now, the lanes' trees included
   * - slow
     - 2.42 to 2.50 ns
     - 4.76 to 5.69 ns
   * - fast
     - 2.22 (minimum) to 1.23 ns (maximum)
     - 2.16 to 2.63 ns
   * - typical
     - 3.10 (minimum) to 1.69 ns (maximum)
     - 3.10 to 3.73 ns

Hand-off views
~~~~~~~~~~~~~~

``make handoff HANDOFF_RUN="..."`` collects both levels' views in
``build/handoff`` and lists each file with its source in ``index.txt``, under
the run's name and the commit. It needs the final databases of both levels and
their abstracts (``lane-abstract``, ``top-abstract``), and adds for each level:

- the SPEF of each extraction corner, from the sign-off command's own extraction
  of the final database (``signoff run ... --only parasitics``): slow with
  maximum RC, typical, and fast with minimum RC,
- the SDC of each mode, written by ``flow/scripts/handoff_sdc.tcl``: the committed
  file of the mode, with each ``at_mean_arrival`` call replaced by the clock and
  reference register that it names on the final layout with the three corners
  loaded, and without the sign-off helper that defines it.

On the lane of run "Outline 1", before its ECO rounds, the hand-off SDC of
``func`` read in a session without the helper and gave the same worst slack at
the slow corner as the committed file (-0.61 ns setup, -0.51 ns hold), with the
port paths within 0.01 ns, since the reference register chosen over three
corners differs from the one chosen at the slow corner alone. The views
themselves and their files are listed in the integration notes.

Metal fill
----------

Each level carries its own fill in its final GDS, because a chip's fill step
sees the block as its abstract and cannot fill inside it. The kit's density
rules are then judged on the top, whose GDS holds the four lanes, by the
sign-off command with density on (``[decks] density = true`` in the top's
limits). The lane runs with density off, since it has no ``TopMetal2``.

``scripts/metal_fill.py`` runs after the last ECO round, with the klayout
Python module:

- ``make lane-fill`` fills ``eco4/6_final.gds`` of the lane into
  ``eco4/6_final_fill.gds`` and links ``build/infl_lane/final.gds`` and
  ``infl_lane.gds`` to it. It needs the lane's abstract, whose obstructions
  bound the fill.
- ``make top-fill`` does the same for the top, outside the lanes. It first
  replaces the lane cell in the top's GDS with the filled lane GDS, so that the
  top always holds the lane that the lane's own sign-off judged. The top's ECO
  rounds already stream the filled lane, because ``top-eco`` follows
  ``lane-fill``.

The sign-off command, the top's lane macro and the hand-off all read the
filled GDS. The database is not changed, so the routing check and the timing
see no fill (Fill capacitance bound). Make fills again when the script or the
level's GDS changes. On run "Closure 6" the lane took 2 minutes and the top 7
minutes on three threads.

Fill shapes
~~~~~~~~~~~

Fill is drawn as boxes on the kit's filler datatype (22) of each layer, flat in
the level's own top cell, on no net and on the 5 nm grid. The density deck
counts drawing and filler alike, and the sign-off command's LVS reads filler
shapes as fill. The sizes and spaces are the kit's fill rules (``AFil``,
``MFil``, ``TM1Fil``):

.. list-table::
   :header-rows: 1
   :widths: 16 30 34 20

   * - Layer
     - Space to the layer's own shapes (um)
     - Fill boxes, largest first (um)
     - Gap between boxes (um)
   * - ``Activ``
     - 1.5 from every cell and macro outline
     - 4.8 x 4.8, 3 x 3, 1 x 3, 3 x 1, 1 x 1
     - 0.42
   * - ``Metal1`` to ``Metal4``
     - 0.42, and 0.6 from metal wider than 10 um
     - 3.5 x 3.5, 2.5 x 2.5, 1 x 5, 5 x 1, 1 x 2, 2 x 1, 1 x 1
     - 0.42
   * - ``Metal5``
     - 0.42, and 0.6 from metal wider than 10 um
     - 3.5 x 3.5, then 1 x 1
     - 1.5, then 0.6
   * - ``TopMetal1``
     - 3.0
     - 5 x 10, 5 x 5
     - 3.05

``Metal5`` and ``TopMetal1`` take the patterns of the kit's own fill script,
which give 49% and 48% in open area. Over the banks, where these layers are
open apart from the lane's straps, a denser pattern could pass the 75% window
maximum of ``Metal5``. Below ``Metal5`` the routing leaves room only in narrow
strips, and the kit's pattern (3.5 um squares 1.5 um apart, then 1 um squares)
filled 0.27 of the lane's 0.78 mm\ :sup:`2` of ``Metal2`` room on run "Closure
6", which left the top's ``Metal2`` under 35%. With the rule's gap and strips as
well as squares it fills 0.37 mm\ :sup:`2`. No fill goes on ``GatPoly``, whose
density the cells give (18.7% against a minimum of 15%), or on ``TopMetal2``,
whose density the top's straps give.

The script takes one layer at a time. It finds the room for fill in tiles of
200 um on three threads (KLayout's ``TilingProcessor``): the allowed area, less
the keep-outs below, less every shape of the layer grown by its spacing. Pins,
labels and every other datatype of the layer count as shapes, and so does the
kit's no-fill layer. Each size of box then fills what the larger ones left,
0.42 um clear of them, and each free polygon gets its own origin, so that a
strip between the rails of a run of filler cells takes a row of boxes where a
fixed grid would miss it. Boxes of neighbouring polygons that come closer than
the gap are dropped.

Keep-outs
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Level
     - Where fill goes
   * - ``infl_lane``
     - Metal fill stays inside the obstructions that the lane's LEF gives for
       the layer. On ``Metal1`` to ``Metal4``, which the SRAMs' LEFs obstruct,
       it also keeps out of each SRAM and its 20 um placement halo, since fill
       inside a macro's obstruction is a short for the routing check. On
       ``Metal5`` and ``TopMetal1`` it covers the banks. ``Activ`` fill stays
       off every cell and SRAM outline.
   * - ``infl``
     - Fill stays outside the four lane outlines, and ``Activ`` fill off every
       cell as well.

Activ cannot go into the standard-cell rows, because they are full of filler
cells, and the sign-off command's DRC allows no device layer over a cell. Its only room is
beside the SRAMs, 0.153 mm\ :sup:`2` in each lane (4.0% of it) and
0.020 mm\ :sup:`2` in the top.

Each level keeps its fill back from the lane outline, and from the die edge, by
the layer's whole fill spacing: 0.42 um on ``Metal1`` to ``Metal5``, 3.0 um on
``TopMetal1`` and 1.5 um on ``Activ``. The design review (Review of release
1.1) asks for half the spacing, so that the two levels' fill never meet. The
whole spacing also keeps each level's fill clear of the other level's wires,
which neither fill step sees. The lane's obstructions
end 3.15 um below its north edge (the LEF writer obstructs what the lane's own
shapes cover), and the top routes there: on run "Closure 6" two ``Metal3``
wires of the top run 2.0 to 2.6 um inside the north edges of lanes 2 and 3. The
lane's fill therefore stays 0.42 um inside the obstructions.

Density
~~~~~~~

The kit's density deck (``density.drc``) measures each layer over the whole
die (global: ``Activ`` 35% to 55%, ``GatPoly`` at least 15%, ``Metal1`` to
``Metal5`` 35% to 60%, ``TopMetal1`` and ``TopMetal2`` 25% to 70%) and, for
``Activ`` and ``Metal1`` to ``Metal5``, in windows of 800 um stepped by 400 um
(``Activ`` 25% to 65%, metal 25% to 75%). It counts drawing and filler alike.

Windows wholly inside a bank hold only the SRAM's own ``Metal1`` to
``Metal4``, which fill cannot change. The deck run on each SRAM's GDS alone
measures, over the macro's outline:

.. list-table::
   :header-rows: 1

   * - Layer
     - ``RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
   * - ``Activ``
     - 33.06%
     - 36.15%
   * - ``GatPoly``
     - 20.78%
     - 19.73%
   * - ``Metal1``
     - 37.69%
     - 38.95%
   * - ``Metal2``
     - 39.09%
     - 36.57%
   * - ``Metal3``
     - 42.34%
     - 40.15%
   * - ``Metal4``
     - 48.45%
     - 46.75%
   * - ``Metal5``, ``TopMetal1``, ``TopMetal2``
     - 0%
     - 0%

A bank (784 x 627 um) is smaller than a window, so no window lies wholly inside
one, and the banks alone hold more than the 25% window minimum on ``Metal1`` to
``Metal4``. The banks' ``Activ`` (33.06%) is below the global
minimum, and they cover 46% of the top's die, so the rest of the die must make
up the difference.

The fill was tried on the final GDS of both levels of run "Closure 6" (the
lane filled, then the top with the filled lane in place), and the kit's deck was
run on the filled top the way the sign-off command runs it (deep mode, one
thread). The deck took 2,452 s (2.2 GB) beside other jobs on the build machine,
and the sign-off command's DRC of the top ran it in 2,552 s beside its other
decks, with the same figures. That DRC (8,027 s on three threads, with the
filled lane as a macro whose own DRC and LVS had passed) found nothing but the
two global minima below, so the fill of the two levels keeps its spacing at the
lane outlines. Before fill, the figures are area sums of the same
GDS in KLayout, not the deck's.

.. list-table:: Global density of the top, run "Closure 6"
   :header-rows: 1

   * - Layer
     - Before fill
     - Filled
     - Bounds
   * - ``Activ``
     - 32.20%
     - 34.66%
     - 35% to 55%
   * - ``GatPoly``
     - 18.71%
     - 18.71%
     - 15% or more
   * - ``Metal1``
     - 31.71%
     - 40.71%
     - 35% to 60%
   * - ``Metal2``
     - 23.39%
     - 36.28%
     - 35% to 60%
   * - ``Metal3``
     - 26.62%
     - 38.98%
     - 35% to 60%
   * - ``Metal4``
     - 26.91%
     - 45.63%
     - 35% to 60%
   * - ``Metal5``
     - 15.06%
     - 43.72%
     - 35% to 60%
   * - ``TopMetal1``
     - 6.26%
     - 45.26%
     - 25% to 70%
   * - ``TopMetal2``
     - 13.46%
     - 13.46%
     - 25% to 70%

No window of 800 um broke a local rule. The lowest and highest window of each
layer below are area sums of the 105 windows that the deck places (its grid
from the die's south-west corner, and a row and a column ending on the north
and east edges), taken in KLayout in tiles of 400 um, not the deck's own
figures.

.. list-table:: Windows of 800 um on the filled top, run "Closure 6"
   :header-rows: 1

   * - Layer
     - Lowest (window's south-west corner, um)
     - Highest
     - Bounds
   * - ``Activ``
     - 32.48% (6000, 0)
     - 38.03%
     - 25% to 65%
   * - ``Metal1``
     - 36.84% (800, 1275.22)
     - 47.04%
     - 25% to 75%
   * - ``Metal2``
     - 30.28% (5200, 800)
     - 41.52%
     - 25% to 75%
   * - ``Metal3``
     - 32.28% (800, 800)
     - 44.48%
     - 25% to 75%
   * - ``Metal4``
     - 37.28% (3200, 800)
     - 52.82%
     - 25% to 75%
   * - ``Metal5``
     - 32.83% (2400, 800)
     - 51.46%
     - 25% to 75%

Two global rules fail on run "Closure 6". ``TopMetal2`` (TM2.c) comes from
release 1.0's straps of 4 um, which release 1.1 widens to 15 um at 60 um pitch
for 50%. ``Activ`` (AFil.g) misses by 0.34 points: the fill adds only 2.8% of a
lane's area beside its SRAMs, the banks hold 33.06%, and the rows of run
"Closure 6" are filled with ``sg13g2_fill_1`` (23.6% ``Activ``) and
``sg13g2_fill_2`` (29.5%). The flow therefore also fills the rows with
``sg13g2_fill_8`` (36.7%) and ``sg13g2_fill_4`` (34.3%), largest first. With
the filler runs of run "Closure 6" refilled that way in its filled GDS, the
lane reads 36.19% and the top 35.86% (estimate: area sums in KLayout, not the
deck, and not a routed build).

Top clock
---------

``flow/scripts/top_clock.tcl`` builds the top's clock before the tree stage. A
spine of ``sg13g2_buf_16`` repeaters, at most ``INFL_CLOCK_STEP`` (550 um)
apart, runs from the clock pin along the corridor to the middle of the lane row,
splits there, and splits again between each pair of lanes, so every lane pin is
the same length and the same number of repeaters from the pin. The west root is
fed by a line of the same repeaters and the same length as a lane's, out along
the corridor and back and then up to the middle of the region, so that the
region's latency follows the lanes' at the slow and the fast corner alike. A
chain of small delay buffers scales with the cells alone and left the west
region 0.5 ns ahead of the lanes at the fast corner. The east root is fed from
the east split along the corridor and up to the middle of the east region.

The placer puts a few top registers between the regions, in a channel or the
corridor. On run "Closure 6" that was one register, ``busy_west[1]`` of the
status pipeline, in channel 0. Release 1.0 gave such a register a root of its
own in the nearest channel, fed from the spine's split below it, and that root
needed 21 delay buffers, because no tap on the spine arrives with the lanes'
registers, which see the lane's own tree after the pin. Hung from the west
region's tree instead, such registers reached sign-off 0.525 ns after the mean
on run "Top 11". The tree script now moves each such register to the edge of
the nearer region before the tree, legalizes it there, and hangs it on that
region's root, which is balanced with all of the region's registers. The
register's wires get longer by up to a channel's distance from the region, which
an 11.76 ns cycle covers many times over.

The tree builder then makes only the trees below the region roots,
the clock gates and ``reg_clk`` (``-clk_nets``, set by the same script), and
leaves the spine alone. After the tree, ``flow/scripts/top_clock_balance.tcl``
compares each root's mean register latency at the slow corner with the lanes'
registers, which see the pin's latency plus the lane's own clock tree path from
its Liberty view, and puts ``sg13g2_buf_4`` delay buffers in front of a root
that arrives earlier.

The balance is only as good as the wire estimate that it reads. The platform
estimates clock wires at 2.49 ohm/um (``set_wire_rc -clock``), about 5.6 times
what OpenRCX extracts on ``Metal2`` to ``Metal5``. On run "Closure 4" the
balance put the regions' registers at 6.14 ns and the lanes' at 6.11 ns, but on
the extraction the regions' registers arrived at 4.70 ns and the lanes' at 5.08
to 5.21 ns: the lanes' own trees come from the lane's extracted view and carry
no estimated wire, the regions' trees do, and the estimate overstated them by
1.44 ns against 0.95 ns for the spine's branches. Lane 1 then stood 0.516 ns
after the mean of the top's registers (bar 0.50 ns). From the balance to the end
of the tree stage, the top's clock wires are therefore estimated with the mean
of its own table's ``Metal3`` and ``Metal4`` values
(``flow/scripts/clock_wire_rc.tcl``: 0.444 ohm/um and 0.161 fF/um), the layers
that carry the trees' horizontal and vertical wire. The tree builder itself
still runs with the platform's estimate, and the stage-margin check estimates
the tree stage as the flow does. The lane keeps the platform's estimate, with
which its tree passes its checks.

Built as one tree by the tree builder, the clock spanned the strip from a root
in the middle of the lane row, with 11.1 to 14.9 ns of latency and 3.7 ns of
skew. Split into three roots with stock settings, the lanes' pins were reached
through unrepeated wires of 2.5 mm (9.8 to 28 ns), and the builder left two
region roots without an input.

Constraints
-----------

Each level has one SDC file per mode (``func`` and ``shift``) under
``constraints/``. Port budgets count from the mean clock arrival at the
registers (``at_mean_arrival``). The flow reads the functional file with
``scan_en`` free again (``flow/<level>/flow.sdc``), so that repair also sees
the shift paths, and times ``scan_en`` setup over the budgets given under Scan
enable tree below. At the top, ``scan_en`` also reaches the register port's
scan registers on ``reg_clk``. The crossing bound of one period would apply
there, and it ignores the capture clock's latency while the port's delay counts
from the mean ``clk`` arrival, so no buffering could meet it (-6.33 ns after
the tree). The top's flow file bounds those paths by two periods, as for the
rest of ``scan_en``. The ``shift`` files hold only ``test_mode``
by case analysis and leave ``scan_en`` free, so its half-period budget (20 ns
of input delay) is timed to every scan register for setup and hold, and the
registers' functional data paths are timed at 40 ns with it.

Every lane port on the ring is registered inside the lane, and the lane on the
other side of a 40 um channel registers it again. A hop therefore has the whole
period less uncertainty (11.76 - 0.33 = 11.43 ns) for two lane-internal halves
and the channel. The lane gives its ring ports an input and output delay of
6.0 ns, which leaves each half 5.43 ns and the channel 2 x 6.0 - 11.43 =
0.57 ns, several times what a 40 um wire and the port buffers need. The
minimum input delay of 0.1 ns is the least clock-to-port delay that a lane
presents, and covers skew between neighbouring lanes at the fast corner. The
reset from the top's reset pipeline and the scan ports get
the ring's budget in ``func``, and every port gets half the shift period in ``shift``.

Floorplan
---------

``flow/floorplan/lane.py`` and ``flow/floorplan/top.py`` size each outline from
the synthesized cell area and write the outline (``floorplan.mk``) and the
geometry (``floorplan.tcl``) that the Tcl hooks read. The hooks find macros,
ports and flops by query. Since RTL freeze the outlines are fixed at the
declared figures (specification, RTL freeze and outline): ``flow/flow.mk``
passes the lane's die height and the top's die width, and the scripts fit the
lane's band and the top's two regions into them. A later synthesis then moves
utilization, not the outline, and the floorplan check still holds it within
50% to 54%.

In the lane, the four 2048x64 banks form two rows. The north row is upright
with its pins facing south, and the south row is mirrored (MX) with its pins
facing north, so that both face the logic band between them. The 512x16 sits in
the band against the north row. A column of rows 122 um wide runs beside the
banks along the west and east edges and joins the band at both ends. Keep-outs
of 20 um lie on the band side of every macro and between each bank and its
column, and the gap between the banks of a row is blocked, so utilization
counts over the band and the columns less the table SRAM's keep-out. The band
is sized for 52% of it.
Ring ports are on the west (``w_*``) and east (``e_*``) edges at band height,
grouped by bus and alternating between ``Metal3`` and ``Metal5``, with each bit
at the same height on both edges, so that the next lane's input lies straight
across the channel. Clock, reset and test ports are on the south edge, in the
gap between the south banks.

The lane's power grid has ``Metal1`` rails under ``TopMetal1`` straps in the
band, and ``Metal5`` straps across the SRAMs' upright ``Metal4`` supply pins,
joined to ``TopMetal1``. The ``TopMetal1`` straps are the lane's supply pins.

In the top, the four lanes stand upright in one row, west to east, with 40 um
channels that hold soft keep-outs, so that only repair buffers go there. The
west region holds ingress, scanner, dispatcher, resolver, register port,
resets and clock root, and the east region the merger and CRC combiner. A 30 um
corridor runs under the lanes along the south edge for the clock trunk. The
input stream's ports are on the west edge, the output stream's on the east
edge, and the register port, clocks, resets and test ports on the south edge
under the west region. Each lane's own scan ports are the exception: they lie on
the south edge straight below the lane's scan pins, because under the west region
the east lanes' chains would cross the die (about 6 mm, which cost 4.6 ns in the
functional mode at placement). The grid has ``Metal1`` rails and ``TopMetal1`` straps
in the top's own regions, and ``TopMetal2`` straps along the whole strip, which
join the lanes' ``TopMetal1`` pins and carry the supply pins. No top signal
uses ``TopMetal2``.

Top supply straps
~~~~~~~~~~~~~~~~~

``TopMetal2`` is the kit's highest layer and runs horizontally, so the chip
reaches the block's straps only at their west and east ends, where its own
``TopMetal2`` straps abut them. Every strap therefore runs from the west die
edge to the east die edge (``add_pdn_stripe -extend_to_boundary`` in
``flow/scripts/top_pdn.tcl``), and the top's IR analysis feeds the straps only
at those ends.

The width follows from the drop along a strap that is fed at both ends and
loaded evenly over its length *L*. Its worst point is the middle, at *IR*/8,
where *R* = *ρ* *L* / *w*. With the values below:

.. list-table:: Strap width
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Current of the block on the sustained workload
     - 246 mA (294.9 mW at 1.2 V, run "Closure 6")
   * - Straps of each net
     - 34, so 7.2 mA a strap
   * - Strap length *L*
     - 8,475.84 um, the die width
   * - Sheet resistance *ρ* of ``TopMetal2``
     - 0.0145 ohm/sq (the kit's technology LEF)
   * - Top's share of the static drop
     - 1.5% of 1.2 V, 18 mV

The straps must leave at least half of the 18 mV to ``TopVia2``, the
``TopMetal1`` straps, the rails and the lanes' pins, so the drop along a strap
is held to 9 mV, which needs *w* of at least 7.2 mA x 0.0145 ohm x 8,475.84 um
/ (8 x 9 mV) = 12.3 um. The straps are 15 um wide: 8.2 ohm and 7.4 mV (0.62%)
each. The 4 um straps of release 1.0 had 30.7 ohm and 28 mV (2.3%) by the same
sum.

The kit's rules (SG13G2 layout rules, sections 5.25 TopMetal2 and 7.3 Metal
Slits) bound the width from above:

- Wide-metal spacing (TM2.bR): lines wider than 5 um that run side by side for
  more than 50 um must be 5 um apart. At 30 um between a ``VDD`` and the next
  ``VSS`` centre the gap is 15 um, so the width can reach 25 um.
- Density (TM2.c, TM2.d): 25% to 70% of the die. The straps fill 15 um of every
  30 um, 49.9% of the die, so the width can reach 21 um.
- Slits (Slt.i): only plates wider than 35 um in both directions need slits,
  and the rules set no maximum width, so the straps need none.
- Minimum width and spacing (TM2.a, TM2.b) are 2 um.

15 um sits in the middle of that range. The straps keep the 60 um pitch of
each net, so every ``TopMetal1`` pin of a lane still crosses a strap of its net
every 60 um. Each strap takes about 3.6 mA from each end, 0.24 mA/um against the
technology LEF's 16 mA/um.

Under the lanes the corridor's ``TopMetal1`` is only 24 um tall, too short to
reach two straps 30 um apart. In release 1.0 the grid generator's channel
repair added a short 4 um ``VDD`` strap there (x 584.3 to 8,373.3 um). The
corridor now has a ``VDD`` strap of its own, 15 um wide on the core's south
edge and also edge to edge, and the alternating straps start with ``VSS`` 6 um
above it, which is the wide-metal spacing and 1 um to spare. The top has 35
``VDD`` straps and 34 ``VSS`` straps.

``flow/supply_sources.py`` reads the straps from the top's floorplan database
and writes ``signoff/infl_supply.toml``, the ``[power] sources`` of the top's
sign-off, with one source at each end of every strap (``make top-sources``).
The floorplan check holds the file to the database.

Scan
----

``flow/scripts/scan_swap.tcl`` replaces every flop with its scan twin right
after the floorplan, before the power grid, and connects its scan enable.
``flow/scripts/scan_stitch.tcl`` stitches the chains after global placement,
along a serpentine over 50 um strips, with one clock domain to a chain. A
synchronizer's first stage is always followed by its own second stage, so that
no chain ends on it. In the lane the serpentine runs by region: the band in
upright strips from west to east, and each column as a pocket of the band's end
strip beside it, entered from the band, down its outer half and back up its
inner half (up and down in the north). A chain therefore never passes over a
bank, where a strip that crossed the lane would hop 1.64 mm between the columns
and load a drive-1 scan output with about 0.31 pF (limit 0.30 pF). The script
reports the longest scan net between flops, and the floorplan check holds it to
500 um. At the top, flops more than 200 um apart in x form separate regions.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Chains
     - Contents
   * - ``infl_lane``
     - 0, 1
     - The lane's flops, in two halves of equal length.
   * - ``infl``
     - 0 to 7
     - Lane k carries chains 2k and 2k+1, wired from its ``scan_out`` to the
       top's.
   * - ``infl``
     - 8, 9
     - The top's ``clk`` flops.
   * - ``infl``
     - 10
     - The top's ``reg_clk`` flops.

Scan enable tree
~~~~~~~~~~~~~~~~

``scan_en`` reaches the scan enable of every scan flop, 7,414 pins in the lane.
Timing-driven global placement buffers such a net against the cells' fanout
limit of 8 by hanging one buffer on every few loads in a row, which gave the
lane a chain of about 60 drive-1 buffers, 23 ns at the slow corner against the
20 ns that ``shift`` leaves it. ``flow/scripts/fanout_tree.tcl`` therefore
takes the buffers off the net at the start of the resizer step that follows
global placement (``flow/scripts/pre_resize.tcl``), before any parasitics are
estimated, since it edits the netlist in the database, and builds a tree: it
halves the loads' bounding box along its longer side until each group holds at
most 8 loads, gives each group a ``sg13g2_buf_4`` at its centre, and repeats
the same with ``sg13g2_buf_8`` on those buffers until the port's input buffer
drives at most 8. On the lane's placement this gave 1,170 buffers in four
levels and 3.3 ns from the port. Repair then sizes the tree, since the flow
times ``scan_en`` setup: at the lane's functional budget of 6.0 ns, which keeps
the lane's share of the top's shift budget small, and at the top over two
functional periods (17.2 ns after its 5.88 ns budget), less than the 20 ns that
``shift`` allows.

Spare cells
-----------

Each level carries groups of spare gates in its standard-cell rows, so that a
later fix can be made by changing metal and vias alone.
``flow/scripts/spare_cells.tcl`` places them right after the scan chains are
stitched, at the end of global placement, so no chain reaches a spare flop.
A group is placed as one run of cells in one row:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_inv_2``
     - 2
     - ``A`` on the first tie cell
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 1 each
     - ``A``, ``B`` on the first tie cell
   * - ``sg13g2_buf_2``, ``sg13g2_buf_4``
     - 1 each
     - ``A`` on the first tie cell
   * - ``sg13g2_mux2_1``
     - 1
     - ``A0``, ``A1``, ``S`` on the second tie cell
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - ``D``, ``SCD``, ``SCE``, ``CLK``, ``RESET_B`` on the second tie cell,
       so the flop is held in reset
   * - ``sg13g2_tielo``
     - 2
     - none; each drives eight inputs, the kit's fanout limit

Every output is open. The cells are named ``spare_NNN_KIND`` (``spare_012_nand2``,
``spare_012_flop``, ``spare_012_tie_a``), with each tie net named after its tie
cell and ``_low`` (``spare_012_tie_a_low``). They are fixed and marked
don't-touch, and so are the tie nets, so that
no repair step sizes, moves or removes them. To use a spare, cut its input from
the tie net and route the new connections.

The count is 1% of the level's logic cells (``INFL_SPARE_SHARE`` = 0.01),
counted at global placement as the size check counts them, without buffers and
tie cells, divided by the eight gates of a group and rounded up. For the lane
that is 37,349 logic cells at run "Closure 6"'s global placement, so 47 groups,
376 spare gates and 94 tie cells, 7,334 um\ :sup:`2` (0.4% of the band's row
area). The groups are spread over the rows' free length: the rows are taken
from south to north, less macros, their halos and every placement blockage
(the top's channels too), and each group takes the row where its equal share of
that length falls, at a position along the row from the golden-ratio sequence,
so they cover both directions evenly. The synthesized cell counts of the size
check do not include them.

Equivalence, LVS and scan shift see them as they are: the tied gates drive
nothing, the spare flop has no path to an output, and the scan shift check
counts spare flops apart from the chains (``scripts/scan_shift.py``).

Floorplan check
---------------

``flow/check_floorplan.py --level LEVEL`` holds a placed level and the flow's
settings to the targets above: utilization at the floorplan (52%, within two
points), keep-outs and cells inside them, pin edges and layers, macro
orientation, lane order and channel width, chains from each ``scan_in`` to its
``scan_out`` on one clock, the lane's scan nets between flops (none spanning a
bank, the longest within 500 um), the die area of each level (lane 4.0 mm2,
top 18.2 mm2), the top's aspect ratio (3.8:1 to 4.2:1), and the routing and
supply layers. It prints one line per item and ends with ``N passed, N
failed``, and exits non-zero on any failure or on anything it can't read. With
``--outline FILE`` it checks only the die area and aspect ratio in a floorplan
script's ``floorplan.mk``, before any database: ``make top-outline``, which
CI runs, derives the top's outline from the placed lane's LEF and checks it.
It fails on the frozen outline (3.01:1).

On the top it also holds the ``TopMetal2`` straps: every strap from the west to
the east die edge, 15 um wide, ``VDD`` and ``VSS`` alternating, at least 5 um
apart, each a supply pin from edge to edge, and ``signoff/infl_supply.toml``
true of them. ``--lef FILE`` checks only a level's LEF: that ``Metal1`` to
``TopMetal1`` are obstructed over the whole outline, and on the top that its
strap pins run from edge to edge and that ``TopMetal2`` is obstructed everywhere
else. ``make lane-abstract`` and ``make top-abstract`` run it. The lane's LEF of
run "Trial 1.1", whose obstructions stop 3.15 um below the lane's top edge,
fails the obstruction item on all six layers. On run "Closure 6", whose straps stop 4.80 um
inside the edges, the placed database fails four strap items and the released
LEF two. The same placed database with the straps rebuilt by the current
``top_pdn.tcl`` passes all 44 items.
