t18: slew where nets cross a level's edge (r10p and t18)
=========================================================

The flat timing of t17 with r10 failed setup by 41.8 ps at the top's ``scan_out[17]``, a path that
the top's own sign-off passed by 60.8 ps on the slice's timing view. This record traces the
difference, which is the slew on nets that cross a slice's edge, and gives the runs that followed:
the flat timing check's new count, the slice's ECO again with repeaters on its long output nets
(r10p), two trials of the top to global route, and the top rebuilt from synthesis on r10p's views
(t18).

The trace
---------

The path starts at ``u_hold_buffer.stage_data[0][521]_reg``, the last flop of ``u_slice2``'s scan
chain 1, goes through the buffer that the slice's ECO put beside that flop, and leaves the slice at
``scan_out[1]`` on its north edge, 240 um away. The top's ``output6445`` (BUFx2) takes it to the
die edge. Read on the same routed databases, at the slow corner in ``func``:

.. list-table::
   :header-rows: 1

   * - Point
     - Top's sign-off, slice's view
     - Flat timing
   * - slew at ``output6445/A``
     - 64.4 ps
     - 511.3 ps
   * - wire delay to ``output6445/A``
     - 2.4 ps (the top's wire only)
     - 170.1 ps (the slice's 240 um and the top's wire)
   * - ``output6445`` delay
     - 48.5 ps
     - 104.9 ps
   * - mean clock arrival (the output delay's reference)
     - 590.6 ps
     - 568.3 ps
   * - slack
     - +60.8 ps
     - -41.8 ps

The view's output pin carries the driver's slew at its load, not the wire's inside the slice, so the
top saw 64 ps where the flat design has 511 ps. The slice's own sign-off checks slew at cell pins
only and its output ports have no limit, so it passed: its eight ``scan_out`` ports read 245 to 483 ps
at SS (release run's database), since the scan chains' last flops stand 181 to 332 um from their
pins.

The same blind spot holds elsewhere on the boundary (t17, SS, sign-off's own parasitics):

- 102 of the top's output ports over 320 ps, worst 983 ps: the APB read data to the north edge (34,
  about 424 um from the band across slices 2 and 3) and the descriptor outputs of slices 0 and 3 to
  the east edge (66, up to 230 um along the east margin); the top's constraints set no limit on them;
- 122 input pins of slices 0 and 3 over 320 ps, worst 576 ps, the key broadcast from the band across
  slices 1 and 2; the slice's timing view gives its input pins no limit.

Flat timing check
-----------------

``scripts/flat_timing.tcl`` now holds every cell input on a net that crosses a slice's edge to the
cells' own limit (the kit's ``default_max_transition``, 320 ps), with both halves of the net joined
(CHECK ``boundary_slew_over``). On t17 with r10 it fails as it should: 150 of 7,916 such pins over at
SS (worst 578.2 ps) and 127 at FF (worst 554.8 ps), in ``build/s9_flat_t17``. The figure
``boundary_slew_over_inside_slices`` counts those on the slice side.

The slice: r10p
---------------

The slice's ECO (``flow/scripts/eco.tcl``) gained a step after its repairs: an output port more than
``ECO_PORT_REPEATER_UM`` (100 um, set by ``make slice-eco``) from its driver gets repeaters
(BUFx4) at equal steps on the line between them, placed on the nearest free site by the
legalization, and only the port's branch is buffered. r10p is r10's routed database through that
ECO: its repairs read as r10's (8 nets with a buffer halfway, 32 trunk guides lifted on 5 nets),
then::

   [INFO FLW-0936] 19 repeaters on 9 output-port nets longer than 100 um.
   [INFO FLW-0940] 1768 nets rerouted after the ECO.

Every net was routed again in 22 minutes with no violation. Flat timing of r10p with t17's routed
top (``build/s9_flat_r10p_t17``, SS, ``func``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 with t17
     - r10p with t17
   * - setup WNS
     - -41.8 ps (``scan_out[17]``)
     - -20.5 ps (inside ``u_slice0``, tag SRAM to miss tracker)
   * - ``scan_out[17]``
     - -41.8 ps
     - met
   * - boundary pins over 320 ps
     - 150 (worst 578.2 ps)
     - 128 (worst 584.0 ps), 123 of them inside the slices
   * - insertion, skew
     - 437 to 661 ps, 156.6 ps
     - 437 to 662 ps, 157.8 ps

The 123 left inside the slices are the key broadcast's loads in slices 0 and 3.

The top: two trials to global route
-----------------------------------

Trial A gave each input pin of the slice's views the cells' 320 ps and the top's outputs the same
limit (``set_max_transition``), on r10's views. Repair then buffered the key broadcast to slices 0
and 3 halfway across the slice between; no rows lie there, and legalization took each buffer to the
nearest free site, on the east margin 88 um aside. Nets between the band and the east margin rose
from 107 to 169 on each side of the band, and global routing ended with 21 overflow on M6 and M7
beside the band's east end (GRT-0116), on seven of those nets (``wire6839`` and its neighbours,
each driving a ``key_fill_key`` pin of ``u_slice0``). The views keep no input limit, and the flat
check measures those pins; a repeater for each far slice in the channel beside its pins is the
design that the broadcast needs, and it is not built.

Trial B kept only the outputs' limit, on r10's views. Global routing ended with no overflow and
+1.0 ps of setup, but the flow's repair had left the outputs alone: 135 were over 320 ps at global
route, worst 576 ps (``apb_pslverr``). The top's ECO therefore takes the same repeater step as the
slice's (``make top-eco`` sets 100 um).

t18
---

t18 is the top from synthesis on r10p's views with the outputs' limit, built by one ``make signoff``
from a clean checkout of commit 04b3cdc. At global route: no overflow, setup +1.0 ps, hold +10.2
ps; 292 hold buffers after the tree (t17: 306) and 7 at global route (t17: 6).
Detailed routing took 41 minutes (10.6 GB) with no violation, and the flow's report at its end read
-31.2 ps of setup (TNS -0.15 ns) in the key derivation's round, from an S-box's input register to
``u_kdf/sub[5]_reg``, and +0.7 ps of hold. The ECO then read::

   ECO before   worst slack max -31.2    worst slack min 6.9
   [INFO RSZ-0038] Inserted 13 buffers in 53 nets.
   ECO setup    worst slack max 12.2
   [INFO RSZ-0032] Inserted 146 hold buffers.
   [INFO FLW-0942] 27 nets over the slew limit got a buffer halfway.
   [INFO FLW-0936] 358 repeaters on 175 output-port nets longer than 100 um.
   [INFO FLW-0940] 894 nets rerouted after the ECO.
   [INFO FLW-0941] 333 trunk guides below M6 moved up on 30 nets.

The first routing of the 894 nets stopped on DRT-1231 at ``u_counters/slice_count[15][5]_reg/SE``;
the stage listed that pin, took the wires off its net (a branch of the scan enable tree) and routed
again in a new session, with no violation (42 minutes, 16.6 GB). The flow's report after the ECO
reads +12.2 ps of setup and +3.4 ps of hold.

The first ``make signoff`` of this commit ran from a checkout outside the project's folder, where
sign-off found no locked limits to compare (``lock`` not applicable). It was stopped during the
top's detailed route, and the run above is its repeat from a checkout beside the locked limits; the
stages that had ended were reused by their keys.

Sign-off
--------

The same ``make signoff`` ran both levels' whole sign-off. The slice: SIGNOFF OPEN, 26 checks
passed, open on slack, clocks and electrical, the rows of ``signoff/pending``. The top: SIGNOFF
OPEN, 27 checks passed, open on ir (the ``tool:`` row), electrical and levels. Neither run failed a
check that ``signoff/pending`` does not list, ``record`` included.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 after its ECO (release run)
     - r10p
   * - setup, SS
     - -23.6 ps on 130 endpoints (1.18 ns)
     - -20.5 ps on 126 endpoints (1.02 ns)
   * - hold, FF
     - -4.3 ps on 1 endpoint
     - -3.7 ps on 1 endpoint
   * - slew, pins over (TT to the worst corner), worst
     - 38 to 45, 0.378 ns
     - 24 to 38, 0.350 ns
   * - port skew, SS
     - 60.0 ps, 129 of 2,299 over
     - 59.4 ps, 129 over
   * - IR drop, VDD and VSS
     - 0.717% and 0.771%
     - 0.724% and 0.764%
   * - power, typical
     - 98.98 mW
     - 98.99 mW (clock 9.60 mW)

.. list-table::
   :header-rows: 1

   * - Figure
     - t17 after its ECO, with r10
     - t18 after its ECO, with r10p
   * - setup, SS; hold, FF
     - +7.1 ps; +10.4 ps
     - +12.2 ps; +10.1 ps
   * - slew at cell pins, SS
     - 4 pins over, worst 0.378 ns
     - 14 pins over (5 at TT and FF), worst 0.458 ns
   * - output ports over 320 ps, SS
     - 102, worst 983 ps (no limit set, read by a probe)
     - 0 (limit set, checked by sign-off)
   * - IR drop by sign-off, VDD and VSS
     - 4.222% and 2.644%
     - 4.222% and 2.644%
   * - power, typical
     - 409.5 mW
     - 409.6 mW (the top's clock 2.31 mW)
   * - DRC, LVS
     - pass (564 windows)
     - pass (564 windows)
   * - synthesized cells, cell area
     - 19,885, 3,714 um2 (routed)
     - 19,885, 3,749 um2 (after the ECO)

Every one of t18's 14 slew misses lies at the end of an APB net's run across slices 2 and 3: the
inputs of 8 read-data repeaters in the channel between the slices, which a BUFx4 repeater in the band
drives over about 205 um, and 6 buffers of the APB inputs in the channel and the band, behind
BUFx12f and BUFx16f drivers. The worst paths of both runs are in ``runs/t18_signoff_worst_paths.txt``.

Own checks
----------

``make own-checks`` in the same run, on t18 with r10p:

- scan shift through every chain of both levels and four-state reset on the RTL and gates of both
  pass;
- layout rules: reserved tracks and padding clean on both; trunk nets below their layers fail, 278
  segments (213 um on 158 nets) in the slice and 140 (114.2 um on 67 nets) at the top (r10: 291,
  t17: 158); SLVT 14.5% and 17.9%; band 34.73%;
- the slice's tree: 317 to 422 ps with 105 ps of skew at SS, 212 to 295 ps and 84 ps at FF (fails
  350 and 50 ps, as r10);
- flat timing: setup -20.5 ps inside a slice (``scan_out[17]`` passes), hold -3.7 ps at FF inside a
  slice and +2.3 ps at SS; insertion 443.5 to 662.5 ps with 150.6 ps of skew at SS (318.3 to 458.2 ps
  and 93.8 ps at FF); 136 cell inputs over 320 ps on nets that cross a slice's edge at SS (worst
  540.9 ps), 54 in ``u_slice0`` and 77 in ``u_slice3`` on the key broadcast (``key_fill_key``,
  ``key_fill_spi``, ``key_fill_err``) and 5 of the top's buffers behind the key requests of slices 0
  and 3; 91 at FF;
- IR drop with the slices' current at their vias: 0.868% on VDD and 0.994% on VSS against 2.0%, as t17;
- the bad inputs of the own checks (``make check-cases``) each fail as they should.

``make signoff`` therefore ends with an error, from the own checks that fail: layout rules of both
levels (trunk layers), the slice's tree and flat timing.

Open
----

- The key broadcast to slices 0 and 3 needs repeaters in the channels beside their key pins,
  placed by the flow before repair; with them the slice's views can carry their input pins' limit.
- The APB runs across slices 2 and 3 need a stronger driver at the start of each run.
- The comment on the repeater step in ``flow/scripts/eco.tcl`` says that an output port has no limit
  of its own, which no longer holds at the top, whose constraints now set one (its reason there is
  in the Makefile and the constraints document). The script stays as built: a change to it redoes
  the slice's ECO.

The figures of ``runs/signoff.csv`` were then renewed from the same databases by
``signoff run signoff/<level>.toml --only size,placement,routing,power,slack,constrained --record``
on each level.
