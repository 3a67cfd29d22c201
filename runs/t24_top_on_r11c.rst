t24: the top on r11c's views, and a second ECO round
====================================================

t24 is the top built from synthesis on the views of r11c (``runs/r11c_slice_fast_lift.rst``), the
slice signed off on the key cache's mend, with t21's flow (``make top``, 8 threads). t24b is t24
with a second ECO round on its routed database. t23, the top on r11b's views, is replaced by them.

t23 on r11b
-----------

t23's whole sign-off run was stopped once r11c was ready, after ``equiv``. It had passed lock,
design, size, structure, placement, parasitics, corners, crossings, LVS and equivalence; electrical
found nothing under the pending row on the APB runs' slew (so that row was dropped before t24's
run), and slack failed on setup at SS by 3.6 ps (``in0_valid`` into ``u_slice0/in_valid``, 3
endpoints).

t24
---

Global route with 0 overflow; 76 hold buffers after the tree and 5 at global route. The ECO's one
round: 55 hold buffers, 26 buffers halfway on nets over the slew limit, 358 repeaters on 175 output
nets over 100 um, 2 margin repeaters (``key_req_ready[0]`` and one more run down the west margin),
2,264 nets routed again; one pin without an access point (DRT-1231) made the route start again once,
and it ended with 0 violations.

Whole sign-off (``signoff run signoff/psp_top.toml --record -j 10``, working copy of commit
601dcab)::

   FAIL  slack        40 of 42 items passed
           fail setup/func/SS: -0.034473 ns (at least 0), scan_in[4] to u_slice0/scan_in[4]; 3 of 9243 endpoints miss, by 0.04992 ns in all
           fail output_setup/func/SS: -0.014435 ns (at least 0), u_slice1/scan_out[2] to scan_out[10]; 1 of 3994 endpoints miss, by 0.01443 ns in all
   SIGNOFF FAIL psp_top (not signed off): 28 passed; failed: slack

Every other check passed: electrical (no pin over, worst 0.282 ns at an APB repeater), IR 1.79%
(VDD) and 1.11% (VSS), hold +10.2 ps at FF, DRC, LVS, clocks, levels, power 413.2 mW, cell area
3,852.7 um2.

Cause. Both misses are scan ports, which the functional mode times with the packet budgets (380 ps
in, 425 ps out; the constraints' comment says why). ``scan_in[4]``'s run to ``u_slice0`` went
through a ``BUFx2`` (``wire7762``) driving 21 fF of wire, 51 ps with a 106 ps slew, and then a
``BUFx6f`` that took 88 ps on that slew. ``scan_out[10]``'s run from ``u_slice1`` goes through a
``BUFx2`` and one of the round's output repeaters. The ECO repairs setup before it adds the output
repeaters, and judges its own new buffers by wire-load models; its own reading after the round was
-2.7 ps.

t24b: the second round
----------------------

``make top-eco`` now takes two rounds. The second repairs with the resizer on the first round's
routed and extracted result, with the parasitics read before the constraints so that the port
budgets count from the register that sign-off picks (as the slice's fourth round does), and adds no
repeaters (``ECO_PORT_REPEATER_UM='100 0'``, ``ECO_MARGIN_REPEATER_UM='150 0'``). The free tracks
over the slices were found blocked already, and no run past a slice changed. Run from round 2
(``ECO_START=round2``, 8 threads, commit 159dca7's arguments)::

   [INFO FLW-0944] ECO round 2 of eco1: slew margin 20%, setup margin 10 ps, hold margin 10 ps.
   worst slack max -34.2
   [INFO RSZ-0094] Found 7 endpoints with setup violations.
   [INFO RSZ-0051] Resized 8 instances: 3 up, 0 up match, 0 down, 5 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -12.0
   [INFO RSZ-0033] No hold violations found.
   [INFO FLW-0924] 0 tracks of M7 blocked over 4 instances of psp_slice, 0 left open beside the wires of 110 clock nets.
   [INFO FLW-0940] 7 nets rerouted after the ECO.

The router's passes over the whole top took 38 minutes for the 7 nets (50 violations after the
first pass, 0 at the end).

Sign-off of t24b
----------------

Whole run (``signoff run signoff/psp_top.toml --record -j 8``, commit 159dca7, 61 minutes)::

   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.015503 ns (at least 0), scan_in[28] to u_slice3/scan_in[4]; 4 of 9243 endpoints miss, by 0.04011 ns in all
   SIGNOFF FAIL psp_top (not signed off): 28 passed; failed: slack

The output path to ``scan_out[10]`` passes now, and ``scan_in[4]`` misses by 9.2 ps. The four
misses are ``scan_in[28]`` (-15.5 ps), ``in3_valid`` (-12.3 ps), ``scan_in[4]`` (-9.2 ps) and
``in0_valid`` (-3.1 ps). The ``in*_valid`` paths take 27 to 30 ps from port to pin: the top's input
budgets count 380 ps from its registers, clocked 584 to 625 ps down its tree at SS, and the tree sets
their lead over the slices' pins at the fast corner. Every other check passed: electrical (worst
0.282 ns), IR 1.79% and 1.11%, hold +10.1 ps at FF, clocks, DRC, LVS, levels, power 413.2 mW, cell
area 3,852.7 um2. ``runs/signoff.csv`` holds t24b's figures. The pending row ``psp_top:slack`` was
written after the run.

Own checks on t24b: ``ir-top`` 0.476% and 0.669% (pass), ``ir-top-points`` 1.705% and 2.145%
(fail on VSS), layout rules fail on trunk layers only (138 segments), SLVT 18.04%, scan shift and
four-state reset on the gates pass, flat timing fails (setup -48.3 ps, FF hold -0.4 ps, skew 205.4
ps at SS), check-cases pass.

.. image:: psp_top_route_t24b_clock.png

*t24b's clock wiring, north up, from* ``scripts/layout_image.tcl`` *with CLOCK=1.*

