t21: the top's grid over the slices' supply pins
===============================================

t21 is the top built again from its floorplan on r10q's views with a new grid over the slices and
one more ECO step. Its IR drop had been the top's one open sign-off check since t16: sign-off read
4.2257% on VDD and 2.6461% on VSS on t19 against the top's 2.0% share.

Cause
-----

Sign-off's drop solver joins a slice's whole current to the middle of each of its 39 supply pins
of each net (``runs/t13_top_ir_drop.rst``). Each pin's share then left the slice through the
pattern's nearest M7 crossings, 2.4 um of M6 away on VDD and 0.14 um on VSS, and ran up to 6 um
along the 0.16 um M7 strap to an M8 strap (M8 straps stood 12.5 um apart a rail). The project's
stand-in with the current left where the solver puts it (``IR_SPREAD=0``) read 4.223% and 2.645% on
t19, the same as sign-off, so the grid could be judged without a route. Each variant below is t19's
routed database with its signal wires taken off and the grid built again by pdngen.

.. list-table::
   :header-rows: 1

   * - Grid on t19's database
     - Solver's placement, VDD
     - VSS
   * - t19's own
     - 4.223%
     - 2.645%
   * - one more VSS M7 strap beside the middle
     - 4.223%
     - 1.842%
   * - M8 straps of 1.5 um over each slice pin (pdngen built 170 of 339)
     - 65.9%
     - 46.1%
   * - M8 straps of 0.96 um over each slice pin, no M7 strap added
     - 2.861%
     - 1.100%
   * - the same and four M7 straps at the middle (built as t20)
     - 1.735%
     - 0.809%
   * - the same and three VDD M7 straps, none in the five slots east of the middle (built as t21)
     - 1.777%
     - 1.100%

With the slices' current at the top's vias onto their pins (the own check ``ir-top``) t21's grid
reads 0.476% and 0.669% on t19's database, against 0.868% and 0.994% with t19's grid.

The grid
--------

``flow/scripts/pdn_top.tcl`` now puts an M8 strap of 0.96 um over each M6 supply pin of each slice,
so that a slice's current rises through V6 and V7 and runs along no M7, and spreads straps at least
2.56 um apart between the slices. A wider strap is dropped by pdngen without a message, so the layout
rules count every slice pin without its strap and its vias (rule ``supply_straps``, seen to fail on
the 1.5 um grid with 156 pins and on a case with one strap taken off). Three VDD M7 straps stand
beside the pins' middle, two and four slots west of the pattern's VSS strap there and six east.
They serve the solver's placement of the current: among the 60 crossings all along a pin, where the
current really leaves the slice, they add little.

t20 had four straps there, two of each net, in the slots just east of the middle too. Its global
router moved the clock spine to ``u_slice3`` from that column 6 um west among the runs past the
slices (the spine's guides from x = 150.48 um, t19's from 156.75 um). The slice's clock pin came 61 ps
later at the fast corner (263.3 ps against 202.1 ps), its packet inputs missed hold by up to
34.6 ps on 672 endpoints after the route, and the ECO took 2,089 hold buffers (t19: 153). t20 was
stopped in its ECO. t21 keeps those five slots free, and its global route put the spine's guides in
t19's columns.

The plan's supply points
------------------------

Sign-off feeds the top over its whole M9 straps, its block pins. The plan models the chip's supply
points on M9 at a 50 um pitch a rail. The own check ``ir-top-points`` feeds each net at such points
instead (``IR_FEED_PITCH=50``: VDD points on a grid centred on the die, VSS points half a pitch off
in x and y, each on the nearest strap). On t19's database with t21's grid it reads 1.691% on VDD and
2.141% on VSS, at the band's east end beside the round-key SRAMs; with the other phase a probe read
1.972% on VDD at the die's south-west corner. A probe with M9 straps 12.5 um apart a rail read 1.5%
(1.3% at 2.0 um wide). That grid is not built.

The margin repeaters
--------------------

``key_req_ready[0]`` runs from the band 214 um down the west margin on M3 to ``u_slice0``'s
north-west pin and reached it with 474.7 ps of slew at the slow corner (flat timing of t19). The ECO
now gives a net with more than 150 um of routed wire in a die-edge margin repeaters in the margin's
rows (``ECO_MARGIN_REPEATER_UM``). Trial t19e ran the step as a second ECO round on t19 (no repairs,
the changed nets routed again, 0 violations): one repeater each on ``key_req_ready[0]`` and on the
run of ``key_req_ready[3]``, and flat timing read 5 boundary pins over at the slow corner, worst
352.8 ps (t19: 7, 474.7 ps), with setup +1.6 ps and hold +2.2 ps as before. t21's ECO has the step.
