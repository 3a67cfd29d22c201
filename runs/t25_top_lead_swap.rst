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

Sign-off of t25
---------------

SIGNOFF_RESULT_PLACEHOLDER

.. image:: psp_top_route_t25_clock.png

*t25's clock wiring, north up, from* ``scripts/layout_image.tcl`` *with CLOCK=1 and the lead
chain highlighted (UNITS=clock_lead_register). The wires are t24b's.*
