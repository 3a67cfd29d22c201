t19: the top on the signed-off slice's views
============================================

t19 is the top built again from synthesis on the views of r10q, the slice that passes its sign-off
(``runs/r10q_slice_vt_swaps.rst``). Its flow and ECO are t18d's (``runs/t18d_free_tracks.rst``):
only the slice's views changed, and with them the port arcs that the top's budgets and repairs read.
``make top`` ran with eight threads.

The run
-------

Placement, the tree and global routing read as t18's: 293 hold buffers after the tree and 7 at
global route. The ECO on the routed top read -26.9 ps of setup and +6.8 ps of hold before its
repairs, and +11.4 ps and +10.0 ps after them (placement parasitics). It added 153 hold buffers, 27
buffers halfway and 358 port repeaters on 175 output nets, gave the 1,371 runs past a slice their
``BUFx16f`` drivers and routed 2,458 nets again. The detailed route ended in 37 minutes with 0
violations and no pin without access.

Sign-off
--------

The whole run of ``signoff/psp_top.toml`` on t19, from a checkout of commit fcd4993 (the build's
flow files are those of commit f5309f0), with the slice's run on r10q passed::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF OPEN psp_top (not signed off): 29 passed; open: ir

Setup is +15.0 ps at SS (``in3_valid`` into ``u_slice3``), hold +10.4 ps at FF. No pin is over the
slew limit (worst ``wire7236/A``, 0.269 ns at SS). Port skew at ``core_clk`` is 15.0 ps at SS against
47.15 ps. Power is 409.9 mW at TT, 2.31 mW of it in the top's clock, and the cell area 3,874.5 um2.
``levels`` passes now that the slice does, so the top is open only on its IR drop, the ``tool:`` row:
4.2257% on VDD and 2.6461% on VSS, as on t16 to t18d. ``scripts/ir_spread.sh``, with each slice's
current at the top's vias onto its pins, reads 0.868% and 0.994% (``make own-checks``, check
``ir-top``). Worst paths are in ``runs/t19_signoff_worst_paths.txt``.

Own checks
----------

Scan shift through the 36 chains with the slices' (144 s) and four-state reset on the RTL and the
gates pass. The layout rules fail on trunk layers as before (138 segments below M6), with reserved
tracks and padding clean, SLVT at 17.85% and the band at 34.93%.

Flat timing (``make flat-timing``) on t19 with r10q:

.. list-table::
   :header-rows: 1

   * - Figure
     - t18d with r10p
     - t19 with r10q
   * - setup, SS
     - -20.5 ps (inside a slice)
     - +1.6 ps
   * - hold, SS and FF
     - +1.3 ps, -3.7 ps (inside a slice)
     - +2.2 ps, +3.7 ps
   * - cell inputs over 320 ps on nets across a slice's edge, SS
     - 8 (worst 473.6 ps)
     - 7 (worst 474.7 ps)
   * - the same, FF
     - 4
     - 5 (worst 468.7 ps)
   * - insertion delay and skew, SS
     - 443.5 to 662.5 ps, 150.6 ps
     - 443.6 to 656.2 ps, 144.2 ps
   * - insertion delay and skew, FF
     - 318.3 to 458.2 ps, 93.8 ps
     - 318.4 to 456.4 ps, 92.1 ps

Flat setup and hold now pass, since the slice's own misses are gone. Insertion delay and skew at SS
still fail. A probe of the same flat session gives each slice's range of late clock arrival at SS:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Late arrival, SS
   * - ``u_slice0``
     - 519.4 to 617.7 ps
   * - ``u_slice1``
     - 557.9 to 656.2 ps
   * - ``u_slice2``
     - 557.0 to 655.3 ps
   * - ``u_slice3``
     - 512.0 to 610.3 ps
   * - the top's own registers
     - 573.0 to 616.1 ps

Each slice spreads over 98 ps, its own tree's skew, so flat skew cannot come within 100 ps at SS
however the spine is balanced. The spine is padded to balance at FF, where its wires count less:
at SS the near slices' pins are about 40 ps later than the far slices'. Balancing it at SS would
bring skew to about 106 ps and the latest arrival to about 618 ps, both still over, and move FF's
skew (92.1 ps) towards its limit, so the spine was left as it is.

The seven pins over 320 ps at SS are the ones of t18d: ``key_req_ready[0]`` into ``u_slice0`` (474.7
ps, its 214 um run down the west margin on M3) and six key bits into ``u_slice3`` at 320.9 to 352.8
ps. The key bits' drivers are the resizer's ``BUFx16f`` buffers (``max_cap*``) beside their sources in
the band's southern half (y = 418 to 429 um), so each run crosses the band on M5 and M6 before its
210 um on M7 over ``u_slice2``; the runs to ``u_slice0`` start at the band's southern edge and pass.

Trial t19b: drivers moved toward their loads, runs lifted
---------------------------------------------------------

t19b took t19's routed top through its ECO again with two steps added to ``flow/scripts/eco.tcl``
for the seven pins. First, each run's driver moved, at its own x, to the height of its loads' mean
within the rows around it, so that the key bits' buffers for ``u_slice2`` and ``u_slice3`` would
stand at the band's northern edge (``ECO_CROSSING_DRIVERS``). Second, each guide of a run below M7
longer than 40 um moved to M7 or M6, by its direction, so that ``key_req_ready[0]`` would leave the
margin's M3 (``ECO_CROSSING_LIFT``)::

   [INFO FLW-0923] 1371 nets run past psp_slice over 40 um: 1337 drivers resized and 33 buffers
                   added to BUFx16f_ASAP7_75t_L, 1352 drivers moved toward their loads; 0 other
                   nets had wires on the blocked tracks.
   [INFO FLW-0903] 437 guides below M7 longer than 40 um moved up on 359 nets that run past psp_slice.

Legalization moved the cells by up to 41.5 um. The detailed route started from 13,852 violations
(t19: 3,479), came to 17 after its fourth pass and kept one to its 64th, a short on M6 between
``net8431`` and ``u_slice2`` at the slice's east edge (307.77, 473.02 um). Flat timing of the result:

.. list-table::
   :header-rows: 1

   * - Figure
     - t19
     - t19b
   * - cell inputs over 320 ps across a slice's edge, SS
     - 7 (worst 474.7 ps)
     - 297 (worst 983.6 ps)
   * - the same, FF
     - 5
     - 275
   * - setup at SS, hold at FF
     - +1.6 ps, +3.7 ps
     - -44.4 ps, -15.0 ps
   * - skew at FF
     - 92.1 ps
     - 124.8 ps

The trial made every figure worse and was not signed off; it was not traced further. Moving every
driver, rather than only those behind the runs that fail, packed about 1,350 ``BUFx16f`` cells into
the band's edge rows, and the lifted guides took runs off the layers that the global router had
balanced. The steps are those of commit f4dd72b.

Trial t19c: only the drivers whose loads lie beyond one edge
------------------------------------------------------------

t19c left the guides alone and moved a run's driver only when every load of its run lies beyond the
same edge of the rows around it, to that edge (commit f5c55c6, ``ECO_CROSSING_DRIVERS=1``). It
moved 355 drivers, among them the key bits' buffers for ``u_slice2`` and ``u_slice3``; legalization
moved cells by up to 89.1 um. The detailed route started from 6,364 violations (t19: 3,479), came
to 3 after its fourth pass and kept one to its 64th, again a short on M6 with ``u_slice2``
(``net7104`` at 169.65, 646.27 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - t19
     - t19c
   * - cell inputs over 320 ps across a slice's edge, SS
     - 7 (worst 474.7 ps)
     - 237 (worst 860.3 ps)
   * - the same, FF
     - 5
     - 217
   * - setup at SS, hold at FF
     - +1.6 ps, +3.7 ps
     - -26.8 ps, -13.4 ps
   * - skew at FF
     - 92.1 ps
     - 125.1 ps

This too is worse, on pins of ``u_slice0`` as well as of ``u_slice3``, and the flat clock skew at FF rose in both trials, which neither step touches
directly: in t19c the latest sink at FF is in ``u_slice0`` at 489.3 ps (t19: ``u_slice1``, 456.4 ps),
so the spine's branch to ``u_slice0`` came out later once routed again. Those effects were not
traced further in this session. t19 was put back as the build, and both
steps were taken out of ``eco.tcl`` again, so that the committed flow builds t19.

Hand-off
--------

``make handoff`` on t19 with r10q wrote and read back every view of both levels, with a checksum
list; the pin orders are those of ``doc/pins``.
