t25: the registers' lead swapped at the slow corner
====================================================

t25 is t24b (``runs/t24_top_on_r11c.rst``) with a third ECO round that swaps the top registers'
lead chain to SLVT. No cell moved and no net was taken off its wires.

Cause of t24b's misses
----------------------

The port budgets count from the top's registers (the register nearest the mean clock arrival at
each corner). The clock tree puts a chain of 21 delay buffers (``clock_lead_register_*``,
``BUFx12f`` LVT) ahead of the register tree's root, so that the registers come after the slices'
clock pins by the middle of the window that the slices' fast view leaves for hold
(``flow/scripts/post_cts.tcl``). At the slow corner the same chain sets how the period is shared
between the paths from input ports into the slices and those from the slices to output ports. On
t24b's sign-off database (SS, functional mode), by class of path:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst setup at SS (ps)
     - Worst hold at FF (ps)
   * - input port to slice pin
     - -15.5 (``scan_in[28]``; ``in3_valid`` -12.3)
     - +13.2 (2,148 endpoints within 0.2 ps of it, where hold repair left them)
   * - slice pin to output port
     - +19.3 (``u_slice2/scan_out[2]`` to ``scan_out[18]``)
     - +63.3
   * - slice pin to top register
     - +54.4
     - +70.4
   * - top register to slice pin
     - +99.3
     - +63.6

``in3_valid`` takes 27 ps from its port to the slice's pin through one input buffer, so its miss is
the budget's, not the wire's.

Probe
-----

A probe on t24b's sign-off database and parasitics (one corner a session, sign-off's constraints;
not part of the build) swapped the chain's buffers to SLVT one at a time from its end at the
register tree. Each swap moved the registers 2.45 ps earlier at SS and 0.6 ps at FF:

.. list-table::
   :header-rows: 1

   * - Buffers swapped
     - Input to slice, setup SS
     - Slice to output, setup SS
     - Input to slice, hold FF
   * - 0
     - -15.5
     - +19.3
     - +13.2
   * - 4
     - -5.6
     - +9.4
     - +11.0
   * - 7
     - +1.9
     - +1.9
     - +9.3
   * - 8
     - +4.3
     - -0.5
     - +8.8

With seven swaps the probe read +1.9 ps of setup at SS and +9.3 ps of hold at FF over every path.

The ECO round
-------------

``flow/scripts/eco.tcl`` has a step for it (``ECO_LEAD_SWAP``): the chain's buffers become SLVT one
at a time from its end at the register tree, while each swap raises the worst setup slack at the
slow corner over every path group and leaves the worst hold slack at the fast corner no lower than
where the step found it or ``ECO_VT_HOLD_MARGIN`` (3 ps), whichever is lower. ``make top-eco`` runs
it as a third round (``ECO_START=round3`` on t24b's two rounds, 8 threads, commit 18bc9c4)::

   [INFO FLW-0918] clock_lead_register_0_19 to SLVT: worst setup -12.8 ps at the slow corner, worst hold 10.1 ps at the fast corner.
   ...
   [INFO FLW-0918] clock_lead_register_0_13 to SLVT: worst setup 1.6 ps at the slow corner, worst hold 9.4 ps at the fast corner.
   [INFO FLW-0918] clock_lead_register_0_12 to SLVT: worst setup -0.8 ps at the slow corner, worst hold 8.9 ps at the fast corner.
   [INFO FLW-0946] Registers' lead, before the other swaps: 7 chain buffers to SLVT; worst setup 1.6 ps at the slow corner, worst hold 9.4 ps at the fast corner.
   [INFO FLW-0940] 0 nets rerouted after the ECO.

No net lost its wires, but the detailed router still ran its passes over the whole top: its first
pass found 43 violations and the later ones mended them (0 at the end, 31 minutes). The wire length
went from 492,748 um (t24b) to 492,752 um.

Two faults of the ECO script were found on the way and are listed here:

- ``eco_slack`` reads only the first path group that the timer returns. At the top that is the
  group of the ``set_max_delay`` bounds (506.9 ps, where core_clk's worst was -15.2 ps), so the new
  step reads every group (``eco_worst``). The slice has no such group, and its rounds read the
  same slack either way.
- The threshold-voltage step's port registers (``ECO_VT_SWAP``) gather both clocks' registers at
  the top, and their mean (341 ps) lies between core_clk's and apb_pclk's. A first try of round 3
  with that step on took 16 buffers of the chain and four more of the reset synchronizer's clock
  path to SLVT against that mean; the probe then read -20.3 ps on the slices' paths to the output
  ports, while the round's own reading gave +12.0 ps. That try was stopped before its routing
  ended, and the top's third round leaves the step off. Why the round's reading differed from the
  probe's was not found.
- ``flow/stage.sh`` looks for the abstract stage's result among the base variant's results, where
  it never is, so ``make slice-abstract`` runs again on every call and copies the views anew. The
  views it wrote were byte for byte the ones already there (compared once, on the slow view and the
  LEF), so the top's stages that read them stayed up to date.

Sign-off of t25
---------------

First whole run (``signoff run signoff/psp_top.toml --record -j 8``, commit 18bc9c4), stopped after
``rtl``: slack passed every item but its pending one::

   FAIL  slack        42 of 43 items passed, 511 s
           fail pending/*: nothing fails under the pending row psp_top:slack: remove the row

The row was dropped (commit 01b5d4a), with the rows that waited for the top's sign-off.

Second whole run (``--record -j 8``, commit 01b5d4a): SIGNOFF FAIL psp_top, 28 passed, failed
``levels`` (``psp_slice: no run of its own has judged this GDS``). A whole run of the slice had been
started beside it in the same output folder, which a run empties at its start, so the top's run
found no slice verdict; it then counted no power for the slices (13.6 mW, IR 0.81%). That slice run
itself ended SIGNOFF PASS psp_slice, 29 passed. Every other check of the top passed: slack with setup
+1.8 ps at SS (the probe's +1.9 ps), hold +9.4 ps at FF, +106.7 and +17.4 ps at TT; electrical,
clocks (port skew 18.8 ps), DRC, LVS, equivalence, gate simulation and mutants.

Third whole run (``--record -j 8``, commit 01b5d4a, nothing else running in ``build/signoff``):
SIGNOFF PASS psp_top, 29 passed (65 minutes)::

   PASS  slack        42 of 42 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS psp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +1.8 ps at SS (``scan_in[28]`` into ``u_slice3/scan_in[4]``; ``u_slice2/scan_out[2]`` to
``scan_out[18]`` +2.1 ps), +106.7 ps at TT; hold +9.4 ps at FF (``in2_data[463]`` into ``u_slice2``),
+17.4 ps at TT. Electrical: no pin over, worst 0.282 ns at an APB repeater. IR 1.79% (VDD) and 1.11%
(VSS), port skew 18.8 ps, clock slew 45.8 ps, power 413.2 mW, cell area 3,852.7 um2, DRC (564
windows), LVS, equivalence, gate simulation and mutants pass. ``runs/signoff.csv`` holds the run's
figures.

Own checks on t25 (``make own-checks`` steps): flat timing fails (setup -49.7 ps at SS on
``u_slice2``'s scan chain to ``scan_out[18]``, hold -1.2 ps at FF on ``in0_data[440]`` into
``u_slice0``, 4 boundary pins over, worst 328.6 ps; insertion 426.2 to 698.1 ps and skew 205.4 ps at
SS, 138.8 ps at FF; t24b: -48.3 ps, -0.4 ps, the same insertion and 138.9 ps); layout rules fail on
trunk layers only (135 segments, 110.7 um; t24b 138), SLVT 18.07%; scan shift through the 36 chains
and four-state reset on the gates pass; ``ir-top`` 0.476% and 0.669% (pass) and ``ir-top-points``
1.705% and 2.145% (fail on VSS), read from the third run's IR results.

.. image:: psp_top_route_t25_clock.png

*t25's clock wiring, north up, from* ``scripts/layout_image.tcl`` *with CLOCK=1 and the lead
chain highlighted (UNITS=clock_lead_register). The wires are t24b's.*
