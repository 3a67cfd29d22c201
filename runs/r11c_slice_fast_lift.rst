r11c: the regrouped branch lifted by the fast corner, with hold repair
======================================================================

r11c is r11b (``runs/r11b_slice_clock_regroup.rst``) with a tenth ECO round on its routed database;
rounds 1 to 9 are r11b's. Sign-off had left r11b failing on the port registers' clock skew at FF
alone: 49.3 ps from the mean against 47.15 ps (SS 43.5 ps and TT 44.5 ps passed).

Cause
-----

At FF the latest port registers were the key fill registers below round 7's ``eco7_regroup_0``,
whose leaf copies' wires to their registers weigh more against the faster cells at FF than at SS,
where rounds 2 to 9 read the arrivals. A trial round that lifted that branch one stage by the fast
corner's arrivals passed clocks at sign-off, and failed hold at FF by 13.2 ps on 8 endpoints from
``fill_key`` into ``u_key_cache/engine_key`` (r11b's record, trial section): the lift brings the
fill registers' clock earlier against the key cache registers that capture from them.

Round 10
--------

``make slice-eco`` runs ten rounds. Round 10 sets ``ECO_CLOCK_LIFT=fast``, swaps threshold
voltages, and sets ``ECO_REPAIR=hold``, a value that ``flow/scripts/eco.tcl`` now takes: the
resizer repairs hold alone, after the swaps, and neither setup nor slew, whose repair would buffer
nets that it judges by wire-load models (``runs/r10_slice_eco_rounds.rst``). Run from round 10 on
round 9's result (``ECO_START=round10``, 8 threads, commit 82b3059's Makefile and eco.tcl)::

   [INFO FLW-0958] eco7_regroup_0: moved one stage up to clock_repeater_13_net with its 70 registers.
   [INFO FLW-0959] Port registers: mean 226.9 ps at the fast corner on the routed nets; 1 branches lifted one stage.
   [INFO FLW-0951] Port registers: mean 326.6 ps at the slow corner, 45.1 ps the farthest from it, 3 later by over 44 ps.
   [INFO FLW-0956] 24 threshold-voltage swaps kept (4 for setup, 19 for hold, 0 for slew).
   [INFO RSZ-0046] Found 48 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 42 hold buffers.
   [INFO FLW-0940] 84 nets rerouted after the ECO.

The session's own timing (wire-load models on the changed nets) read setup -31.1 ps and hold
-27.2 ps after the lift, setup +7.4 ps and hold -19.5 ps after the swaps, and hold +10.0 ps after
the repair. The 84 nets routed with 0 violations. The swaps for hold put eight ``fill_key``
registers on RVT and returned eleven miss tracker gates to RVT; the swap for the port registers
put one clock buffer on SLVT.

Sign-off
--------

Two whole runs on round 10. The first, from a clone of commit 82b3059 outside the working folder (so
that the lock was not compared), passed every check but ``clocks``, whose only miss was the pending
row ``psp_slice:clocks`` with nothing left under it. With the row dropped (commit 5a35f65), the
whole run from the working folder (``signoff run signoff/psp_slice.toml --record -j 6``, 26
minutes)::

   PASS  lock         2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS psp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds r11c's figures.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r11b
     - r11c
     - Bar
   * - setup, SS
     - +7.5 ps
     - +6.1 ps (``stage_data[0][645]`` to ``scan_out[2]``); +11.4 ps on register paths (into
       ``u_miss_tracker/lookup_entry[0]_reg``)
     - 0
   * - hold, FF
     - +5.6 ps
     - +3.8 ps (``stage_data[0][468]`` into the hold buffer's SRAM ``wd_in[84]``)
     - 0
   * - port skew, SS / TT / FF
     - 43.5 / 44.5 / 49.3 ps
     - 43.5 / 43.5 / 45.6 ps (at SS the early side, ``cfg_version_mask[10]``; at TT and FF
       ``g_read_lane[0].read_lane_dup_reg``)
     - 47.15 ps
   * - IR drop, worst rail
     - 0.944%
     - 0.944% (VDD), 0.905% (VSS)
     - 1.0%
   * - power, typical
     - 99.89 mW
     - 99.891 mW
     -
   * - cell area
     - 10,307.5 um2
     - 10,311 um2
     -

The SRAM-bounded figures rest on the SRAMs' typical-only view, as the pending row
``sram_corner_views`` says.

The slice's own tree
--------------------

``scripts/clock_report.sh`` on round 10's result reads 304 to 458 ps with 154 ps of skew at SS, and
204 to 329 ps with 125 ps at FF (r11b: 304 to 451 ps, 147 ps; 204 to 324 ps, 120 ps). The latest
sinks are the key cache's ``engine_key`` registers (458 ps at SS) and the miss tracker's
``entry_key`` registers, 7 ps later than in r11b. The same report on r11's routed database before
any ECO round reads 300 to 445 ps with 145 ps at SS, and 200 to 318 ps with 118 ps at FF: r11's tree,
built by the same scripts as r10's (318 to 421 ps, 104 ps) on the placement of the mended netlist,
came out 41 ps wider before the ECO, and its late end is those key registers. The ECO rounds move
arrivals only at port registers and at the leaves that hold repair needs, so they do not narrow the
tree. The figure stays worse than r10q's (317 to 416 ps, 98 ps), and both miss the plan's 350 ps and
50 ps (pending row ``clock_slice``).

.. image:: psp_slice_route_r11c_clock.png

*r11c's clock wiring (M5 and M6 trunk, leaves below), north up, from* ``scripts/layout_image.tcl``
*with CLOCK=1.*
