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

Global routing
--------------

The first attempt at global routing repaired the whole of TNS, as r8 did, and after 15 minutes of
setup repair still stood at -87 ps on the worst path, with hold repair (76 minutes in r8) still to
come; it was stopped. ``flow/scripts/grt_pre.tcl`` now limits the stage's repair to the worst 5% of
setup endpoints and hold with a 5 ps margin. The stage then took 41 minutes: eleven extra
iterations to 0 overflow (M3 the fullest at 36.7%), repair of 287 slew misses, setup repair, and 23
hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure, global-route parasitics
     - r8
     - r9
   * - setup before repair (ps)
     - -188
     - -168
   * - setup after repair (ps)
     - -201.6 (after hold repair)
     - -72.0
   * - TNS after repair (ns)
     - -72.8
     - -18.8
   * - overflow
     - 0
     - 0

The worst setup path runs from a tag SRAM through the tag compare to the miss tracker's key store
(``u_miss_tracker/entry_key[3][242]_reg``), the loop that the architecture fixes in one cycle.

Global-route parasitics also showed what placement estimates had hidden: the trunk's long wires. The
worst hold path at the fast corner is a scan link inside the hold buffer's staging register, -66.6 ps,
between two copies of one gate whose clocks are 226 and 362 ps. On the later one, the wire from the
root to its third-level branch takes 116 ps (slew 347 ps) and the wire from a second-level branch to
its first-level branch 73 ps; the placement estimate had put each of the root's wires at 40 to 50 ps.
The root's net has 335 um of M5 and 225 um of M6 in its route guides over a 209 x 101 um box. The
tree's stages are balanced against the placement estimate, so what the long wires add is skew.

Detailed routing and the routed tree
------------------------------------

Detailed routing ended with no violations after 33 minutes on eight threads, at a peak of 17.5 GB
(r8: 52 minutes, 38.8 GB). The flow's final report on the extracted slice reads -76.3 ps of setup at
the slow corner (TNS -16.0 ns), worst on the same tag-compare path, and -48.6 ps of hold on the
staging register's scan link above. ``scripts/clock_report.sh`` on the routed database with its
SPEF::

   register   12293 pins  min 294  p5 309  p50 346  mean 346  p95 388  max 435  skew 141 ps   (slow)
   sram          14 pins  min 305  p5 305  p50 346  mean 342  p95 400  max 400  skew  95 ps   (slow)
   register   12293 pins  min 204  p5 214  p50 245  mean 248  p95 289  max 337  skew 132 ps   (fast)

.. list-table::
   :header-rows: 1

   * - Figure, routed
     - r8 (stock tree)
     - r8e (its ECO)
     - r9
   * - setup, slow corner (ps)
     - -212
     - -170 (sign-off)
     - -76.3 (flow's report)
   * - TNS (ns)
     - -57.9
     - -42.2
     - -16.0
   * - clock arrivals, slow (ps)
     - 266 to 646
     - 313 to 582
     - 294 to 435
   * - mean arrival, slow (ps)
     - 502
     - 413
     - 346
   * - skew, slow (ps)
     - 380
     - 268
     - 141
   * - hold buffers, tree stage
     - 12,116
     - 12,116
     - 7,028
   * - detailed route, peak memory
     - 38.8 GB
     - 37 GB
     - 17.5 GB

The routed tree misses the plan's 350 ps and 50 ps at the slow corner. Nine in ten registers lie
within 79 ps (at placement estimates it was 21), and the difference is the trunk's long wires, which
the balance judged with placement estimates. A trial on the same placement judged with global-route
parasitics before any repair read 363 to 572 ps at the slow corner for r9's tree, and 340 to 514 ps
(median 364 ps, against 510) with a repeater every 40 um on the trunk's wires
(``CLOCK_TREE_REPEAT_UM``, off in r9). The trunk also broke its layer rule: 322 wire segments of
trunk nets below M5 (465 um on 149 nets), the longest 43 um of M3 and M4 on
``clock_branch_3_5_net``, although its route guides were on M5 and M6.

Sign-off, in part
-----------------

``signoff run signoff/psp_slice.toml -D variant=base --only slack,clocks,electrical,corners,parasitics,
sdc,constrained,exceptions,placement,macros,grid,routing,antenna,power,ir,size,equiv,structure,goals``
on r9's routed database: 12 checks pass (placement, macros, grid, routing, equivalence, structure,
size, corners, parasitics, sdc, constrained, exceptions); open on slack, clocks and electrical::

   setup/func/SS : -0.076321 ns, u_key_cache/u_tag0/u_macro/rd_out[1] to u_miss_tracker/entry_key[3][254]_reg/D; 627 of 27349 endpoints miss, by 15.92 ns in all
   hold/func/FF : -0.048467 ns, u_hold_buffer.stage_data[0][734]_reg/QN to u_hold_buffer.stage_data[0][733]_reg/SI; 28 of 27349 endpoints miss
   port_skew/func/SS/core_clk : 0.060915 ns (at most 0.04715), u_hold_buffer.g_read_lane[0].read_lane_dup_reg/CLK at 0.3833, mean 0.3224; 7 of 2300 port registers over
   slew/func/SS : 125 pins over; worst u_miss_tracker/_12336_/A1 0.3749 ns (at most 0.32)
   port_buffers : 4 ports meet logic with no buffer or pad between: scan_in[0], scan_in[6], scan_in[7], scan_out[5]

Clock-pin slew passes (r8e: 68 ps on 4 pins at the typical corner), and port skew is 61 ps on 7
registers (r8e: 152 ps on 50). Power and IR drop did not run: sign-off's workload on r9's netlist
fails the bench's new hit-latency check, because r9 predates the packet queue's change. The worst
paths of each mode and corner are in ``r9_signoff_worst_paths.txt``.

Trials of the trunk, judged at global route
-------------------------------------------

Four trees on r9's placement were each globally routed and timed with global-route parasitics before
any repair (arrivals at the slow corner, so higher than routed):

.. list-table::
   :header-rows: 1

   * - Tree
     - Arrivals (ps)
     - Median (ps)
     - Skew (ps)
   * - r9's (balanced on M5's resistance, no repeaters)
     - 363 to 572
     - 510
     - 209
   * - balanced on the platform's clock wire estimate, no repeaters
     - 347 to 601
     - 520
     - 254
   * - balanced on M5's resistance, a repeater every 40 um on the trunk
     - 340 to 514
     - 364
     - 174
   * - balanced on the platform's clock wire estimate, a repeater every 40 um
     - 337 to 449
     - 364
     - 112

Without repeaters, half the registers sit behind trunk wires that global routing reads at about
150 ps more than placement estimates do. Repeaters take the median down by 146 ps, and balancing on
the platform's estimate (51 ohm/um, where M5 has 19) halves what is left of the spread. The next
slice run takes both.

What was not done: no ECO on r9's routed database, no DRC, LVS, gate simulation or whole sign-off run.
r9 was built from the RTL before the packet queue's change in ``runs/rtl_changes.rst``, so its netlist
is not the RTL of the commit that records it. Next: balance the tree with global-route parasitics and
repeaters on the trunk, keep the trunk on M5 and M6 in detailed routing, and rebuild with the current
RTL.

.. image:: psp_slice_route_r9.png
   :width: 600

The routed slice without fill: units in colour (green ``u_realign``, yellow ``u_desc_build``, cyan
``u_pkt_queue``, magenta ``u_miss_tracker``, red ``u_key_cache``, dark green ``u_hdr_extract``, dark
magenta ``u_hold_buffer``), the SRAM columns, and the clock nets' wires.
