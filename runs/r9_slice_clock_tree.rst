r9: the slice rebuilt with its own clock tree, clock gates and wider supply straps
==================================================================================

r9 rebuilds the slice from synthesis with four changes: clock gates in every unit but the miss
tracker, each gate cloned once for each cluster of its registers; a clock tree built by our own
script (``flow/scripts/clock_tree.tcl``) in place of the tree builder's; the scan chains regrouped by
leaf driver after the tree (``flow/scripts/clock_scan_order.tcl``); and M6 supply straps three tracks
wide. The core, floorplan and constraints are r8's.

Synthesis and placement
-----------------------

Synthesis gave 58,952 cells with 162 clock gates and 12,332 flops (r8: 66,422 cells, two gates). The
cell count by unit is in the plan. Placement read -39.9 ps at the slow corner (TNS -8.0 ns), worst
from a tag SRAM through the tag compare to ``u_miss_tracker/entry_key[3][41]_reg`` (r8: -26.8 ps).

Clock tree
----------

The stock tree of r8 spread the registers from 266 to 646 ps at the slow corner after routing (mean
502 ps), with eight buffers in every path, and its gated branches 170 ps ahead of the rest. Hold
repair after it took 12,116 buffers.

r9's tree is built from the sinks up. Registers and SRAM clock pins are cut into clusters of at most
20 within 20 um by bisection that splits first at the gaps of the SRAM columns; each gate's registers
are cut into clusters of at most 16 within 30 um, and each such cluster gets its own copy of the gate
(162 gates, 858 copies). With 241 leaf buffers that makes 1,261 leaf drivers, grouped six to a
branch over four levels (211, 36, 6 and 1 buffers), the root at the middle of the slice and a buffer
beside the clock pin. The branches are then balanced from the top down against one target, the
75th percentile of the sinks' arrivals (148 delay buffers, 64 leaf drivers upsized). The script's
own trials on the placed database, with placement estimates at the slow corner:

.. list-table::
   :header-rows: 1

   * - Trial
     - Arrivals (ps)
     - Skew (ps)
   * - branches of six, centred, no balance
     - 303 to 399
     - 96
   * - the same, balanced at the first level against the median
     - 318 to 382
     - 64
   * - branch inverters in place of buffers
     - 375 to 462
     - 86
   * - four levels, clusters of 24 gates' registers, balanced top down (the review's finding C2)
     - 287 to 349
     - 63
   * - clusters of 16, balance target at the 75th percentile, SLVT trunk (r9)
     - 295 to 351
     - 56

The first version's faults were found by the review (``doc/design_review.rst``, C1 to C7) and fixed
before the stage ran. After the tree and its repair, ``scripts/clock_report.tcl`` on the stage's
database reads::

   register   12293 pins  min 295  p5 303  p50 314  mean 314  p95 324  max 351  skew 56 ps   (slow)
   sram          14 pins  min 309  p5 309  p50 322  mean 323  p95 345  max 345  skew 36 ps   (slow)
   register   12293 pins  min 202  p5 208  p50 216  mean 217  p95 229  max 256  skew 54 ps   (fast)

Nine in ten registers lie within 21 ps. The last 5% are late: clusters of gated registers whose
gate copy drives 14 to 24 registers over up to 36 um, which upsizing the copy does not pull in.

Scan order and hold
-------------------

Stitched by location before the tree, 8,922 of the chains' 12,294 links joined flops of two
different leaf drivers. The regrouping keeps each chain's flops, its first and its last, and leaves
1,477 such links. Hold repair after the tree, with the 10 ps margin:

.. list-table::
   :header-rows: 1

   * - Run
     - Endpoints under the margin
     - Hold buffers
   * - r8, stock tree
     - 4,577
     - 12,116
   * - r9, first attempt, chains as stitched
     - 5,344
     - 10,293
   * - r9, chains in leaf order
     - 2,351
     - 7,028

In the first attempt, 3,160 of the endpoints behind hold buffers were scan inputs; in r9 there are
158. Most of what is left is not the tree's: about 1,750 endpoints lie behind the inverters and
buffers in front of SRAM data and address pins, whose views ask for 50 ps of hold, and 831 are flop
data inputs. Setup after the tree's repair is +5.7 ps and hold +7.4 ps at placement estimates.
