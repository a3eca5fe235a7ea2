First synthesis and the choice of SCAN_OFFSETS
==============================================

Both levels were counted with ``scripts/count_cells.sh build/cells 4 8 16``,
which maps each level to the slow library with Yosys (``read_slang``,
``synth``, ``dfflibmap``, ``abc -D 11430``) and reports cells by unit. The top's
own count leaves out the four lane instances. These counts are a little lower
than the flow's synthesis, which maps for area and adds tie cells.

Counts
------

The first synthesis of the complete RTL (commit bbd4a1b, counted by the same
method) gave 41,996 cells for the lane and 34,527, 37,718 and 43,613 top cells
at 4, 8 and 16 offsets. Three area passes followed: the lane's capture and
copy engine, the decoder's table build, and the top's merger, combiner and
resolve engine. The counts below are from commit b1eb477.

.. list-table:: Lane ``infl_lane``
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Cells
     - Flops
   * - Copy engine with its write and command queues
     - 7,446
     - 1,525
   * - Decoder: top, bit reader, decode loop, table build
     - 11,105
     - 1,620
   * - Capture with its word queue
     - 5,336
     - 1,251
   * - Drain, CRC32 and drain queues
     - 3,496
     - 576
   * - Control, store, input reader
     - 4,004
     - 622
   * - Event and response queues
     - 2,501
     - 833
   * - Ring stops (lane top)
     - 1,264
     - 959
   * - Total
     - 35,164
     - 7,386

.. list-table:: Top ``infl`` without the lanes
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - 4 offsets
     - 8 offsets
     - 16 offsets
   * - Total
     - 32,015
     - 35,086
     - 41,215

At 4 offsets the top's units are: resolver 8,136 and its engine 6,819, merger
4,872 and CRC combiner 1,657, scanner 3,292 and block tests 3,211, dispatcher
2,122, register core and port 1,180, ingress 697.

Choice
------

``SCAN_OFFSETS`` is set to 4, the value in the accepted range of 4 to 16 that
comes nearest the top's estimate of 13,000 cells. Each offset costs about 800
cells of block test. With 4 offsets the input slows to half a word a cycle only
while a block candidate is sought, which the workload never does.

Both levels stay off their estimates with the parameter set: the lane at
35,164 cells against 17,000 (2.1 times) and the top at 32,015 against 13,000
(2.5 times). The largest shares are the decoder's table build and header
logic, the copy engine, the resolver's chunk table and engine, and the queues
that the ring buses need at each lane. The locked ceilings (34,000 lane and
26,000 top, with sign-off's size check at 1.5 times) still hold for these
counts, but the flow's own synthesis of the lane reads higher (see the trial
placement record), and the outlines grow with the area.

Mapping script
--------------

The flow's synthesis first used the ORFS area script (``ABC_AREA = 1``), which
maps for delay and leaves 1.4 times the cells of the count above. On the frozen
RTL (9121e6d) the two scripts give these logic cells, buffers and ties aside,
from ``synth_stat.txt`` of each flow synthesis:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Area script
     - Speed script
     - Size limit
   * - Lane ``infl_lane``
     - 51,091
     - 40,028
     - 51,000
   * - Top ``infl`` without the lanes
     - 44,680
     - 33,895
     - 39,000

Cell area moved by under 2% (lane 2,845,000 and 2,854,000 um2 with the SRAMs,
top 693,000 and 708,000 um2), and both levels placed with positive setup slack
with the speed script (lane +0.59 ns, top +0.65 ns on the earlier lane views,
run "Top 9" in ``runs/full_pass.rst``). The flow uses the speed script
(``ABC_AREA = 0``) from then on.
