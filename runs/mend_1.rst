Run "Mend 1"
============

Run "Mend 1" built the lane alone from the RTL that mends the decoder,
chunk-protocol and register-port faults found after the freeze, on the working checkout, to
see what the mends and the shift constraints that now time ``scan_en`` do to
the lane's layout. It is a trial, not a sign-off run, in three attempts: on
d266e40's RTL (routed, timed by sign-off), on 7211f3b (stopped in global
routing) and on f4726ce, the RTL as it now stands, which was in detailed
routing when this record was written. The last attempt ran with four threads
(``LANE_CORES=4``) beside ``make test``, where the others ran with the flow's
seven, so it does not repeat them exactly. The top was not built.

What the run showed
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 36 32

   * - Found
     - Cause
     - Fix
   * - On the routed lane of d266e40's RTL, with ``scan_en`` free in the
       shift constraints: ``fail setup/shift/slow_1p08V_125C: -2.939 ns (at
       least 0), scan_en to u_copy/u_commands/entries[120]$_DFFE_PN0P_/SCE;
       337 of 22839 endpoints miss``
     - Timing-driven global placement had buffered the 7,414 scan enable pins
       against the fanout limit as a chain of about 60 ``sg13g2_buf_1``
       (1,129 buffers), 23 ns from the port at the slow corner. The flow
       false-pathed ``scan_en`` setup, so no repair looked at it
     - ``flow/scripts/fanout_tree.tcl`` rebuilds the net as a tree of fanout 8
       at the start of the resizer step (1,170 buffers in four levels, 3.3 ns
       from the port on that placement), and the flow times ``scan_en`` setup
       (implementation flow, Scan enable tree)
   * - In the global placement step's hook, ``remove_buffers`` on the chain's
       1,259 buffers took 18,819 buffers of the lane, and the next resizer
       command stopped with ``[ERROR EST-0104] inconsistent parasitics state``
     - The hook runs after the step has estimated parasitics, and scan
       stitching there destroys port buffers through the database
     - The tree moved to the resizer step's ``PRE_RESIZE_TCL``, before any
       estimate, and takes the chain out through the database
   * - Placement at e47c95b: ``worst slack max -2.60``, from the bit window
       through the decode loop's code length into ``out_bytes_q``
     - The stop taken while the decoder waits (fault 3) used ``hungry``,
       whose decode-loop term put the loop on the command push
     - 5c7f04d judges that wait on the header field alone
   * - Placement at 5c7f04d: ``worst slack max -2.27``, from the bit reader's
       position through the 35-bit stop compares into the command push and
       ``out_bytes_q``
     - The same stop decision compared the live position
     - 7211f3b registers the decision while the decoder waits at the boundary
       and takes the stop in the next cycle, with the boundary held
   * - Placement at 7211f3b: ``worst slack max 0.82``, ``tns max 0.00``; after
       the tree 0.65 / hold 0.10 ns (estimates). Global routing then failed:
       ``[ERROR GRT-0116] Global routing finished with congestion``, total
       overflow 809 (``Metal3`` 517, ``Metal2`` 158, ``Metal4`` 128)
     - 801 congested cells, 414 of them on nets of
       ``u_decoder/u_table_build``, between 1,000 and 1,800 um in x and 200
       to 450 um in y, over the south-east bank. Of the table builder's 4,572
       cells, 1,194 were placed in the bottom 600 um of the east column and
       beside it, far from the code-table SRAM at the band's middle, so their
       nets cross the bank where only ``Metal5`` is free
     - Not mended. On f4726ce (fault 8's one-line decoder change, four
       threads) the lane placed at +0.86 ns and global routing ended with no
       overflow, ``[INFO FLW-0009] Clock clk slack 0.388``, so the overflow is
       not a fixed property of the mended RTL. The table builder's spread into
       the east column is still to be watched in the next run

Cells and scan enable
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run "Closure 6"
     - Run "Mend 1" (7211f3b; f4726ce)
   * - Lane logic cells (spare-cell script's count)
     - 37,351
     - 38,352; 38,413
   * - Spare cells
     - none
     - 48 groups, 480 cells, 7,489.8 um2; 49 groups, 490 cells, 7,645.9 um2
   * - ``scan_en`` buffering
     - chain (not timed)
     - 1,351 and 1,244 buffers off 7,452 loads, each a tree of 1,170
       buffers in four levels
   * - Setup after placement (estimate)
     - +0.84 ns
     - +0.82 ns; +0.86 ns
   * - Global routing
     - no overflow
     - overflow 809, stopped; no overflow, clock slack +0.388 ns

What was not run
----------------

No sign-off check ran on a lane of the mended RTL. The shift-mode timing of
``scan_en`` with the tree has been seen only at placement and global routing,
on the flow's functional constraints. The top was not built.
Run "Mend 2" (``runs/mend_2.rst``) later built both levels of this RTL from
a clean clone and signed off the lane.
