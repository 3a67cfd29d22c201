t17: the top on the slice's own tree, with clock gates and a spine
=================================================================

t17 rebuilds the top from synthesis on the views of the slice r10 after its ECO, the release's
slice, with three changes to t16's flow:

- Clock gates in every unit (``SYNTH_GATED_MODULES``), and the ``core_clk`` tree built by the slice's
  own script (``flow/scripts/clock_tree.tcl``), which clones each gate once for each local cluster
  of its registers and balances the gated leaves with the others. The flow's tree builder builds the
  ``apb_pclk`` tree alone, with the nets below the APB gates listed.
- The slices' clock pins off the tree and on a spine from the clock pin's buffer
  (``flow/scripts/post_cts.tcl``), padded to within 10 ps of each other at the fast corner, and the
  registers' lead after the pins set by a chain of delay buffers in front of the register tree.
- An ECO stage on the routed database (``flow/scripts/eco.tcl``, as the slice's): a buffer beside
  the last flop of each of the top's own scan chains, slew repair with a 20% margin, setup repair
  with 10 ps of margin, hold repair, and the trunk's global-route runs below M6 moved up before the
  changed nets are routed again.

Trials
------

Two trials on the same placement judged the tree and the spine at global route. In the first
(t17a), the spine's root stood at the pins' middle and each far pin's repeater was placed on the
pin. Placed on the pin, a repeater overlapped its slice and legalization took it 153 um along the
channel, so slices 0 and 3 read 385 ps at the slow corner. The repeaters now stand one row into the
channel. A probe that hung the pins and the far drivers straight on the clock pin buffer's net, with
no root, slowed that 156 um net's edge from 90 to 400 ps, so the root stays. With both fixed, t17a
read:

::

   [INFO FLW-0991] Clock tree: 94 copies of 32 clock gates.
   [INFO FLW-0996] Clock tree: 36 delay buffers, 0 drivers upsized; 2455 sinks at 256 to 280 ps (slow, placement).
   [INFO FLW-0985] 12 buffers in front of the slices' clock pins; latest 156 ps, the rest within 10 ps (fast).
   [INFO FLW-0976] 19 delay buffers before the register tree, 0 before the spine; registers 201 ps after the slices' pins (fast).
   [INFO RSZ-0032] Inserted 317 hold buffers.

The second trial (t17b) balanced the slices' pins at the slow corner, where the flat insertion delay
is judged, and listed the nets below the APB gates for the tree builder, which had left each APB gate
driving its 31 registers alone. The pins came no earlier at the slow corner (265 against 266 ps), and
hold repair took 542 buffers against 317, so the pins are balanced at the fast corner again. The APB
gates' nets stay listed.

Build
-----

The build took the trials' flow unchanged up to global route, so its tree steps read as in t17a.
Detailed routing took 45 minutes (10.9 GB) with no violation, and the flow's report at its end read
-2.2 ps of setup. The ECO then repaired with the routed parasitics::

   ECO before   worst slack max -2.2    worst slack min 7.0
   [INFO RSZ-0038] Inserted 11 buffers in 12 nets.
   ECO setup    worst slack max 14.0
   [INFO RSZ-0032] Inserted 137 hold buffers.
   [INFO FLW-0942] 27 nets over the slew limit got a buffer halfway.
   [INFO FLW-0940] 365 nets rerouted after the ECO.
   [INFO FLW-0941] 333 trunk guides below M6 moved up on 30 nets.

The ECO's first run stopped at its first report: with the flow's copy of the constraints read and
the project's sourced again, the input delays that count from a reference register were set twice,
and the timer crashed (``ORD-2018`` in ``enqueueRefPinInputDelays``). The ECO now reads the
database alone and the constraints once. Its second run stopped in setup repair on the resizer's
growth limit (``RSZ-0025``), which counts the slices into the top's utilization (90% of its core);
the top's ECO sets it at 99%. The 365 changed nets routed with no violation in 30 minutes, and the
flow's report read +11.6 ps.


.. list-table::
   :header-rows: 1

   * - Figure
     - t16
     - t17
   * - clock gates on ``core_clk``, copies
     - none
     - 32, 94
   * - slices' clock pins, slow / fast (ps)
     - 337 / 188 (latest)
     - 227 / 153 (slices 0 and 3), 265 / 156 (slices 1 and 2)
   * - lead of the top's registers after the slices' pins, fast (ps)
     - 195
     - 201
   * - hold buffers after the tree, at global route
     - 2,023, 75
     - 306, 6
   * - setup at the end of global route (ps)
     - +0.16
     - +1.00
   * - global route overflow
     - 0
     - 0
   * - ECO: hold buffers, slew buffers, nets routed again
     - no ECO
     - 137, 38, 365
   * - trunk guides below M6 moved up by the ECO
     - no ECO
     - 333 on 30 nets

Sign-off
--------

The whole sign-off run of t17 after its ECO passed 26 checks, DRC, LVS, slack and clocks among
them, and failed only ``record``, whose figures were t16's (renewed since). The worst paths of each
mode and corner are in ``t17_signoff_worst_paths.txt``. Open:

::

   fail slew/func/SS: 4 pins over; worst wire7451/A 0.3779 ns (at most 0.32), wire7391/A 0.36 ns (at most 0.32)
   fail drop/VDD: 4.222 % (at most 2), 29.6 mV at u_slice1 (156.168, 316.128)
   fail drop/VSS: 2.6439 % (at most 2), 18.5 mV at u_slice0 (156.168, 99.728)
   fail psp_slice: build/signoff/psp_slice/report.json says FAIL

The four slew misses are buffers at the ends of the APB pins' nets, which cross slices 3 and 2 for
about 207 um each with no rows between. The drop is sign-off's figure with each slice's current at
the middle of its supply pins, as in t16 (the ``tool:`` row); the project's check, with the current at
the top's vias onto those pins, reads 0.868% on VDD and 0.994% on VSS.

.. list-table::
   :header-rows: 1

   * - Figure
     - t16 (sign-off)
     - t17 (sign-off)
   * - setup, slow (ps), hold, fast (ps)
     - +9.3, +4.2
     - +7.1, +10.4
   * - slew misses at SS, worst (ns)
     - 28, 0.419
     - 4, 0.378
   * - ports without a buffer
     - 1 (``scan_out[34]``)
     - 0
   * - power, typical corner (mW)
     - 412.9
     - 409.5
   * - cells at synthesis
     - 21,422
     - 19,885
   * - SLVT share (``scripts/layout_rules.sh``)
     - 19.2%
     - 18.0%
   * - trunk wire below M6
     - 68 segments, 151 um on 18 nets
     - 158 segments, 138.8 um on 71 nets

The gates cut the top's synthesized cells by 1,537, since their enables replace the registers'
recirculating multiplexers, and the power by 3.4 mW, each slice counted at the 98.98 mW of its own
run. The trunk wire below M6 is shorter but in more pieces: the guide lift moved the global router's
long runs, and what is left are hops of a few um between neighbouring clock cells (the lead chain,
the padding buffers, the tree's delay buffers) and the APB gates' small trees (``clknet_0__2527_``
and its like), which the detailed router takes on M2 to M5.

Flat timing
-----------

Flat timing of t17 with r10 (``make flat-timing``) reads the insertion delay at 437 to 661 ps with
156.6 ps of skew at the slow corner, and 313 to 458 ps with 98.8 ps at the fast corner, against 600
and 100 ps (t16: 492 to 719 ps and 153 ps; 339 to 490 ps and 103 ps). Hold is +4.4 ps at the slow
corner, where t16 missed by 3.2 ps at ``scan_in[34]``, and -4.3 ps at the fast corner inside a slice
(the slice's own miss). Setup misses by 41.8 ps in the functional mode at ``scan_out[17]``::

   577.1  577.1   clock network delay (propagated)
    71.7  648.8 v u_slice2/u_hold_buffer.stage_data[0][521]_reg/QN (SDFHx2_ASAP7_75t_L)
    39.6  688.4 v u_slice2/hold19271/Y (BUFx2_ASAP7_75t_R)
    36.7  725.1 v u_slice2/wire13668/Y (BUFx16f_ASAP7_75t_R)
   275.1 1000.1 v output6445/Y (BUFx2_ASAP7_75t_L)
   100.0 1100.2 v scan_out[17] (out)
         -41.8   slack (VIOLATED)

The top's own timing on the slice's view passes the same port with 84 ps to spare at the slow
corner, where the view puts the path at 861 ps at the slice's pin and 51 ps from there through the
top's output buffer. Flat, the slice's last wire and the top's net into ``output6445`` take 275 ps,
and the capturing reference stands at the mean over every register, the slices' included (568 ps
against 614 ps). Which part of the difference comes from the view's model of the slice's long
output wire has not been traced.

``make handoff`` on t17 with r10 wrote and read back every view of both levels (26 files), with the
same pin orders as release 1.0. ``signoff run --release`` has not been run on t17.
