Layer RC tables measured on OpenRCX's segments
==============================================

On run "Top 11" the layer RC check failed on two of the top's capacitance
values, which had been fitted by least squares to whole nets on run "Top 10":

.. code-block:: text

   rc_correlation: MISS Metal2 C: table 0.1427 fF/um is -6.0% from OpenRCX 0.1517
   rc_correlation: MISS Metal5 C: table 0.1224 fF/um is +5.1% from OpenRCX 0.1165

The wiring of the two runs differs little. The whole-net fit moved because it
rests on the few hundred longest nets and trades layers that share nets against
each other (implementation flow, Layer RC table). The check now measures C as it
already measured R, on the RC segments of a second extraction with one segment
a shape, summed on each layer and divided by the layer's length. It judges every
database that it is given, and ``make rc-fit`` writes the measurement pooled over
several databases into ``flow/platform/derive_platform.py``. Both tables were
refitted this way, the top's on the final databases of runs "Top 10" and
"Top 11" and the lane's on those of runs "Lane 5" and "Lane 6". Each extraction
ran on two pinned threads in about a minute.

Measured on the segments, the earlier top table was 10.4% under on ``Metal3`` C
and 8.6% over on ``Metal4`` C on run "Top 11", two misses that the whole-net fit
had hidden. The earlier lane table passed, with ``Metal2`` R 3.7% and ``Metal3``
C 3.9% under.

.. code-block:: text

   Pooled over 2 databases, and each database's measurement against it
        layer  length um        R  error       C  error      R1     C1     R2     C2
       Metal2    1575556  0.45492  0.03%  0.1459  0.16%   -0.0%  -0.1%  +0.0%  +0.1%
       Metal3    1914317  0.45070  0.02%  0.1699  0.25%   +0.0%  -0.1%  -0.0%  +0.1%
       Metal4    1621659  0.43776  0.04%  0.1563  0.29%   -0.0%  +0.8%  +0.0%  -0.8%
       Metal5     388300  0.44225  0.01%  0.1243  0.95%   +0.0%  -0.5%  -0.0%  +0.5%
    TopMetal1      41414  0.01107  0.10%  0.1312  1.46%   +0.0%  +1.4%  -0.0%  -1.7%
   rc_correlation: PASS (5 layers within 5% on 2 databases, 116 s)

Table against the segment measurement of each final database, before (earlier
table) and after (refitted table). R differs by under 0.05% after on every layer.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 12 12

   * - Database
     - Layer
     - R before
     - R after
     - C before
     - C after
   * - Top 10
     - ``Metal2``
     - +0.0%
     - +0.0%
     - -2.1%
     - +0.1%
   * - Top 10
     - ``Metal3``
     - +0.0%
     - -0.0%
     - -10.2%
     - +0.1%
   * - Top 10
     - ``Metal4``
     - +0.0%
     - +0.0%
     - +6.9%
     - -0.7%
   * - Top 10
     - ``Metal5``
     - +0.0%
     - +0.0%
     - -1.0%
     - +0.5%
   * - Top 10
     - ``TopMetal1``
     - -0.0%
     - -0.0%
     - +2.3%
     - -1.3%
   * - Top 11
     - ``Metal2``
     - -0.0%
     - -0.0%
     - -2.3%
     - -0.1%
   * - Top 11
     - ``Metal3``
     - +0.0%
     - +0.0%
     - -10.4%
     - -0.1%
   * - Top 11
     - ``Metal4``
     - -0.0%
     - -0.0%
     - +8.6%
     - +0.8%
   * - Top 11
     - ``Metal5``
     - +0.0%
     - +0.0%
     - -2.0%
     - -0.5%
   * - Top 11
     - ``TopMetal1``
     - +0.0%
     - +0.0%
     - +5.5%
     - +1.7%
   * - Lane 5
     - ``Metal2``
     - -3.7%
     - +0.0%
     - +1.9%
     - -0.0%
   * - Lane 5
     - ``Metal3``
     - -2.1%
     - -0.0%
     - -3.9%
     - -0.1%
   * - Lane 5
     - ``Metal4``
     - -0.7%
     - +0.0%
     - -0.9%
     - +0.1%
   * - Lane 5
     - ``Metal5``
     - -0.3%
     - -0.0%
     - +1.2%
     - +0.1%
   * - Lane 6
     - ``Metal2``
     - -3.7%
     - +0.0%
     - +2.0%
     - +0.1%
   * - Lane 6
     - ``Metal3``
     - -2.1%
     - -0.0%
     - -3.6%
     - +0.2%
   * - Lane 6
     - ``Metal4``
     - -0.7%
     - -0.0%
     - -1.0%
     - -0.1%
   * - Lane 6
     - ``Metal5``
     - -0.3%
     - -0.0%
     - +1.1%
     - +0.0%

The check failed as it should on the top's refitted table with ``Metal3`` C
raised 6% (+6.1% on run "Top 10", +5.9% on run "Top 11"), on the table with
``Metal4`` R raised 10% (+10.0% on run "Top 11"), and on the placed database of
run "Top 11" (``ERROR no routed net to measure``).

Not run: the flow was not run again with the refitted tables, so placement, the
tree stage and global routing have not yet used them, and the stage margins
still rest on the earlier tables. The figures of the resampled whole-net fit in
the implementation flow came from a separate analysis of the check's records,
not from the check itself.
