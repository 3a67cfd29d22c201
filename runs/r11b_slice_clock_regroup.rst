r11b: the slice's port registers regrouped on the tree
=====================================================

r11b is r11 (``runs/r11_slice_key_cache_mend.rst``) with three more ECO rounds, 7 to 9, on its
routed database; everything before round 7 is r11's. Sign-off had left r11 open on the port
registers' clock skew only: 54.0 ps at SS, 57.7 ps at TT and 62.7 ps at FF from the mean, against
47.15 ps.

Cause
-----

A probe on r11's routed and extracted result (arrivals at the slow corner, midway between early
and late as sign-off takes them) traced every register more than 44 ps after the mean to one
branch of the tree, ``clock_branch_2_26`` (a ``BUFx16f`` SLVT at 182, 175 um, under the trunk's
longest branch, north-east of the root):

- Rounds 3 and 4 had hung their leaf copies for late port registers on the net of the late leaves'
  parent, which was this branch each time. It drove 14 copies beside its own six branches, 20
  loads and 65 fF, and four of the copies drove no register any more, since round 5 had moved their
  registers again.
- Its output rose at 329.4 ps, and the copies' inputs at 350 to 355 ps: 24 ps on the wire from it
  to the copies, which stand 20 to 30 um away to the north-east. Every register below it, copies
  and branches alike, came 52 to 55 ps after the mean (328.8 ps).
- Every clock buffer on those paths was SLVT already, so round 6's swaps could change nothing.

Rounds 7 to 9
-------------

``flow/scripts/eco.tcl`` gains two steps, each inert unless its round sets it, and each judged on
the routed nets before any other change of its round:

``ECO_CLOCK_REGROUP`` (round 7)
   removes every ECO leaf copy that clocks nothing, and where a port register later than the mean
   by more than ``ECO_VT_SKEW_PS`` (44 ps) hangs on an ECO leaf copy, moves every ECO leaf copy on
   that copy's parent to a new copy of the parent, driven from the parent's input net and placed at
   their middle. The parent keeps only its own branches::

      [INFO FLW-0954] clock_branch_2_26: 10 leaf copies moved to eco7_regroup_0.
      [INFO FLW-0955] Port registers: mean 328.8 ps at the slow corner on the routed nets; 10 leaf copies without registers removed, 10 moved to 1 copies of their parents.
      [INFO FLW-0940] 4 nets rerouted after the ECO.

   (The run printed these under message numbers 954 and 955, which the swaps' messages use too;
   eco.tcl now prints them as FLW-0926 and FLW-0927, and reads the arrivals through one procedure
   for both steps, the same computation.) The session's timing of the four changed
   nets, by wire-load models, read setup -13.5 ps and hold -13.4 ps; routed and extracted, round 8
   read setup +4.3 ps and hold +4.4 ps, and the farthest port register 48.3 ps from the mean at the
   slow corner. The latest were now the 38 key fill registers below ``clock_branch_1_154``, one of
   ``clock_branch_2_26``'s own branches, 42 to 48 ps after the mean.

``ECO_CLOCK_LIFT`` (round 8)
   where a late port register hangs on a leaf buffer, and every register below that leaf's parent
   branch is a port register later than the mean by more than half of ``ECO_VT_SKEW_PS``, moves
   the branch one stage up, to its parent's input net::

      [INFO FLW-0958] clock_branch_1_154: moved one stage up to clock_repeater_12_net with its 38 registers.
      [INFO FLW-0940] 2 nets rerouted after the ECO.

Round 9 swaps threshold voltages only, and found nothing to swap on round 8's routed result::

   [INFO FLW-0951] Port registers: mean 328.0 ps at the slow corner, 43.7 ps the farthest from it, 0 later by over 44 ps.
   [INFO FLW-0956] 0 threshold-voltage swaps kept (0 for setup, 0 for hold, 0 for slew).

Each round routed its nets with 0 violations. ``make slice-eco`` runs the nine rounds; a build
from synthesis runs them all, and rounds 1 to 6 are r11's.

Sign-off
--------

The whole run on round 9 (``signoff run signoff/psp_slice.toml --record -j 7``, commit 8f76f65,
the pending row ``psp_slice:clocks`` dropped ahead of it, 25 minutes)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  clocks       9 of 10 items passed
           fail port_skew/func/FF/core_clk: 0.049255 ns (at most 0.04715), fill_key[8]_reg/CLK at 0.2747, mean 0.2254; 15 of 2298 port registers over
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL psp_slice (not signed off): 27 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r11
     - r11b
     - Bar
   * - setup, SS
     - +6.9 ps
     - +7.5 ps (``stage_data[0][645]`` to ``scan_out[2]``); +8.4 ps on register paths
       (``key_fill_key[31]`` into ``fill_key[31]_reg``, a register that round 8 moved)
     - 0
   * - hold, FF
     - +2.6 ps
     - +5.6 ps (``stage_data[0][494]`` into the hold buffer's SRAM ``wd_in[110]``)
     - 0
   * - port skew, SS / TT / FF
     - 54.0 / 57.7 / 62.7 ps
     - 43.5 / 44.5 / 49.3 ps (at SS the early side, ``cfg_version_mask[10]``)
     - 47.15 ps
   * - IR drop, worst rail
     - 0.944%
     - 0.944%
     - 1.0%
   * - power, typical
     - 100.1 mW
     - 99.89 mW
     -
   * - cell area
     - 10,310 um2
     - 10,307.5 um2
     -

``runs/signoff.csv`` holds r11b's figures. The pending row ``psp_slice:clocks`` was written again
after the run, with the FF figure, so that run's verdict is FAIL.

What is left at FF
------------------

At FF the latest are the 80 key fill registers below ``eco7_regroup_0`` (42 to 48 ps after the mean
in the probe, 35 to 40 ps at the slow corner): their leaf copies drive registers spread over
20 um, and those wires weigh more against the faster cells at FF. The ECO reads the arrivals at the
slow corner only. ``ECO_CLOCK_LIFT`` now takes a corner (1 names the slow one, as round 8 ran), and
a tenth round that lifts by the fast corner's arrivals was tried beside the build
(see the trial below); it is not part of ``make slice-eco``.

Trial: a tenth round by the fast corner
---------------------------------------

On a copy of the build, with the Makefile's arguments ``ECO_ROUNDS=10``, ``ECO_VT_SWAP`` ending
``1 1`` and ``ECO_CLOCK_LIFT='0 0 0 0 0 0 0 1 0 fast'``, run from round 10 (``ECO_START=round10``,
8 threads)::

   [INFO FLW-0958] eco7_regroup_0: moved one stage up to clock_repeater_13_net with its 70 registers.
   [INFO FLW-0959] Port registers: mean 226.9 ps at the fast corner on the routed nets; 1 branches lifted one stage.
   [INFO FLW-0951] Port registers: mean 326.6 ps at the slow corner, 45.1 ps the farthest from it, 3 later by over 44 ps.
   [INFO FLW-0956] 24 threshold-voltage swaps kept (4 for setup, 19 for hold, 0 for slew).
   [INFO FLW-0940] 2 nets rerouted after the ECO.

In the session, with the two changed nets by wire-load models, the lift read setup -31.1 ps and
hold -27.2 ps before the swaps. A sign-off run of ``slack``, ``clocks`` and ``electrical`` on the
trial's routed result (``--only slack,clocks,electrical``) passed clocks and electrical and failed
hold: -13.2 ps at FF and -0.5 ps at TT, ``fill_key[220]_reg`` into
``u_key_cache/engine_key[220]_reg``, 8 endpoints. The lift brings the fill registers' clock
earlier against the key cache registers that capture from them, and the round's swaps left hold at
-19.5 ps in the session's reading. The build's tenth round adds hold repair to this
(``runs/r11c_slice_fast_lift.rst``).


.. image:: psp_slice_route_r11b_clock.png

*r11b's clock wiring (M5 and M6 trunk, leaves below), north up, from* ``scripts/layout_image.tcl``
*with CLOCK=1.*
