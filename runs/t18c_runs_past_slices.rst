t18c: runs past the slices (trial ECO on t18's routed top)
==========================================================

Over a slice the top has M7 alone and no row. Every net between the band and slices 0 and 3, and
every APB net between the north edge and the band, therefore runs 200 to 250 um on M7 with no
repeater. These runs carry t18's last slew misses: 14 pins at the top's sign-off (the ends of the
APB runs across slices 2 and 3) and 136 cell inputs in flat timing (131 behind the key pins of
slices 0 and 3). t18c was a trial of the top's ECO again on t18's routed database, with a step for
those runs. Its two-round ECO did not finish, and the build stays t18; a second route of its first round,
limited in passes, measured the step.

The cause
---------

We listed the 136 pins of t18 with r10p (flat timing, slow corner, ``func``) with their nets and
drivers. Every key-broadcast pin over the limit is driven by a ``BUFx16f`` in the band, so the
driver was not short of strength. Sign-off's parasitics of one such net, ``key_fill_key[239]`` from
``max_cap6537`` (band, y = 421 um) to ``u_slice3`` (y = 667.7 um)::

   *D_NET *33158 0.068612
   12 *33158:38 *33158:40 2638.4          (the run over u_slice2 on M7)
   66 *33158:40 *33222:40 0.0254893       (coupling to the neighbour on one side)
   68 *33158:40 *33256:90 0.02559         (and on the other)

The run is one 2.6 kohm segment, with 51 fF of coupling to the two neighbouring broadcast bits at its
far end against 2.7 fF to ground. Sign-off counts coupling as grounded, so that node alone adds
142 ps of Elmore delay, and the slice's first cell (``hold24195``, beside the pin) sees 541 ps. The
router had laid the broadcast's bits side by side at the minimum pitch. The APB runs show the same
wire with weaker drivers: 204 um from a ``BUFx4`` (``eco_port_repeater_2_apb_prdata_16``) gave
457 ps, and the APB inputs' runs from ``BUFx2`` drivers up to 387 ps.

A free track on each side of such a run should cut its coupling to about a third (an estimate from
the spacing), and a ``BUFx16f`` on every run takes the driver's share down. That is the design the
trial tried.

A spacing rule
--------------

A non-default rule with a free track on each side (``create_ndr``, three times the minimum spacing on
M7) on the 1,072 nets that run past a slice was tried first, on t18's routed database. A whole
global route stopped on it::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (334, 796) usage=3406 limit=3300

and in the ECO the incremental global route had not ended after 40 minutes, so that run was stopped.
The same whole route without the rule ended with no overflow in 46 seconds.

Blocked tracks
--------------

``flow/scripts/eco.tcl`` gained a step for the masters named in ``ECO_CROSSING_MASTERS``; no target
sets it, so both levels' ECOs run as before. Given ``psp_slice``:

- before the incremental global route starts, the M7 track midway between each two reserved tracks
  (index 2 modulo 4) is blocked over each slice, so that a run there has a free track on each side;
- every signal net whose pins span more than ``ECO_CROSSING_UM`` (40 um) of a slice's height gets a
  ``BUFx16f`` as its driver (a smaller buffer is resized; a slice's pin, a port or a logic cell gets
  a new buffer beside it) and ``dont_touch``, so that a later round's repairs leave the run whole;
- those nets, and any other net with a wire on a blocked track, lose their wires and are routed again.

The trial ran ``flow/stage.sh psp_top eco`` with the arguments of ``make top-eco`` and
``ECO_ROUNDS=2 ECO_CROSSING_MASTERS=psp_slice ECO_CROSSING_BUFFER=BUFx16f_ASAP7_75t_L
ECO_CROSSING_LAYER=M7``, on eight threads. Round 1 read as t18's ECO up to the new step (setup
-31.2 to +12.2 ps, 146 hold buffers, 27 buffers halfway, 358 port repeaters), then::

   [INFO FLW-0924] 4744 tracks of M7 blocked over 4 instances of psp_slice.
   [INFO FLW-0923] 1371 nets run past psp_slice over 40 um: 694 drivers resized and 33 buffers
                   added to BUFx16f_ASAP7_75t_L; 2 other nets had wires on the blocked tracks.
   [INFO FLW-0940] 1485 nets rerouted after the ECO.

Legalization placed all 977 new and resized cells, and each new buffer stands within 10 um of the
pin that drives it. The round's script, repairs and incremental global route included, ended within
eight minutes.

The detailed route stopped twice on a pin without an access point (DRT-1231): first
``u_counters/slice_count[15][5]_reg/SE``, as in t18, then ``key_fill_key[214]_reg/D``, a flop of the
key broadcast beside resized drivers. The stage listed each pin and routed again. The third route
read:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
     - Peak memory
   * - 0
     - 4,402
     - 17 min
     - 9.4 GB
   * - 1
     - 202
     - 17 min
     - 9.7 GB
   * - 2 and 3
     - 148, 16
     - 4 min
     - 9.7 GB
   * - 4 and 5 (guides)
     - 7, 7
     - 3 min
     - 14.5 GB
   * - 6 (stubborn tiles)
     - 4
     - 22 min
     - 36.9 GB
   * - 7 (guides)
     - 4
     - 2 min
     - 36.9 GB
   * - 8 (stubborn tiles)
     - 4 (metal spacing on M7)
     - 27 min
     - 38.4 GB

Two stubborn-tile passes left the same four M7 spacing violations, each pass near the machine's
memory, so the run was stopped in pass 10, two and a half hours after it began. The router writes
its violation report only at its end; the second route below found where they lie. Round 2, the
reports and the layout of this run were not reached.

The build keeps t18's ECO result. The key of the top's ECO stage and those of the slice's ECO and
views were renewed for the new ``eco.tcl`` without a run, since its step acts only with
``ECO_CROSSING_MASTERS`` set and its other change skips ``dont_touch`` nets, of which neither level's
routed database has any.

A second route, its passes limited
----------------------------------

To measure the step, we ran round 1 again in a folder of its own (``build/top_trial_c``, from t18's
routed database), with the two pins of the first route listed beforehand and the router's passes
limited to five (``DETAILED_ROUTE_END_ITERATION=5``). The router ended in 52 minutes with the same 7
violations as after pass 5 above, and its report places them all on two nets::

   violation type: Metal Spacing
   	srcs: obstruction:  net:net7642
   	bbox = (144.4800, 453.8160) - (144.5120, 656.8560) on Layer M7

``net7642`` and ``net7644`` are branches of the APB clock's tree (``wire7646`` and ``wire7648``,
``BUFx6f``) that cross slices 2 and 3 from the north edge, with the tree's rule of double spacing
(``CTS_NDR_9``). They were the two nets taken up for having a wire on a blocked track. Beside a blocked
track no M7 track leaves them their spacing, so the router cannot finish them. The blocked tracks must
leave a column free for each clock net that crosses a slice.

Sign-off's ``electrical`` and ``slack`` checks on that database (``signoff run --only
electrical,slack`` on a copy of ``signoff/psp_top.toml`` that names it; the 7 violations are outside
both) and flat timing at the slow corner in ``func``:

.. list-table::
   :header-rows: 1

   * - Figure
     - t18 (the build)
     - second route of t18c
   * - slew at the top's cells, SS
     - 14 pins over, worst 0.458 ns
     - 0 over, worst 0.315 ns (``eco_port_repeater_2_apb_prdata_30/A``)
   * - slew at the top's cells, TT and FF
     - 5 pins over
     - 0 over, worst 0.309 and 0.307 ns
   * - setup, SS; hold, FF (sign-off)
     - +12.2 ps; +10.1 ps
     - +8.7 ps (``in3_valid`` to ``u_slice3/in_valid``); +9.8 ps
   * - flat: cell inputs over 320 ps on nets across a slice's edge, SS
     - 136, worst 540.9 ps
     - 11, worst 473.6 ps (``u_slice0/hold24692/A``), all inside slices 0 and 3
   * - flat: setup, hold at SS
     - -20.5 ps, +2.3 ps
     - -20.5 ps (inside a slice, as before), +0.3 ps
   * - flat: insertion and skew at SS
     - 443.5 to 662.5 ps, 150.6 ps
     - 437.3 to 662.5 ps, 157.5 ps

The 11 left are ten key bits into ``u_slice3`` at 321 to 356 ps, each behind a ``BUFx16f`` (RVT) in
the band that the step kept, and ``key_req_ready[0]`` into ``u_slice0`` at 473.6 ps behind a new
``BUFx16f``. The free tracks and the stronger drivers take the top's slew misses to none and the
boundary's from 136 to 11, so the design holds. What stands between it and the build is the clock's columns, and
the last 11 pins.

The IR row tried again
----------------------

Sign-off's ``ir`` check alone on t18 (``signoff run signoff/psp_top.toml --only ir``, 758 s) read the
same as before, so the ``tool:`` row stands::

   fail drop/VSS: 2.6441 % (at most 2), 18.5 mV at u_slice0 (156.168, 99.728)
   fail drop/VDD: 4.2223 % (at most 2), 29.6 mV at u_slice1 (156.168, 316.128)

Next
----

- Leave a free column around each clock net that crosses a slice (the APB clock's two branches), so
  that the tree's double-spacing rule can be met beside the blocked tracks.
- Block the tracks in the top's own flow before its first global route, so that the detailed route
  starts from them, rather than rip up 1,485 routed nets in an ECO.
- Limit the router's passes in the ECO (``DETAILED_ROUTE_END_ITERATION``) and read its report, so
  that a few leftovers can be found and mended by hand.
- Trace the 11 flat pins left; the band's part of each run, from a driver in the band's middle to its
  edge, is still at the minimum pitch.
