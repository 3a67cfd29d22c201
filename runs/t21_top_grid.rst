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

The run
-------

``make top`` with eight threads, from the floorplan (synthesis as t19's). Global routing had no
overflow, hold repair took 293 buffers after the tree and 6 at global route, and the detailed route
ended with 0 violations. The ECO read -26.0 ps of setup and +6.1 ps of hold before its repairs and
+11.4 ps and +10.0 ps after them (placement parasitics). It added 154 hold buffers, a repeater in the
west margin on ``key_req_ready[0]`` and on ``key_req_ready[3]``'s run, gave the 1,375 runs past a
slice their ``BUFx16f`` drivers and routed 2,462 nets again, with 0 violations.

Flat timing and own checks
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure (``make flat-timing``, with r10q)
     - t19
     - t21
   * - setup, SS
     - +1.6 ps
     - -2.8 ps (``u_slice1``'s scan chain to ``scan_out[8]``)
   * - hold, SS and FF
     - +2.2 ps, +3.7 ps
     - +0.3 ps, +3.7 ps
   * - boundary pins over 320 ps, SS and FF
     - 7 (worst 474.7 ps), 5
     - 7 (worst 390.4 ps), 6, all key bits into ``u_slice3``
   * - insertion and skew, SS
     - 443.6 to 656.2 ps, 144.2 ps
     - 433.5 to 656.2 ps, 155.4 ps
   * - insertion and skew, FF
     - 318.4 to 456.4 ps, 92.1 ps
     - 309.1 to 456.3 ps, 100.8 ps

``key_req_ready[0]`` is off the list. The key bits into ``u_slice3`` came out worse than on t19
(worst 390.4 ps against 352.8 ps), and the fast corner's skew passes its 100 ps no longer.

The layout rules pass on reserved tracks, padding and the new ``supply_straps`` (312 pins) and fail
on trunk layers (145 segments below M6, 105.5 um on 70 nets; t19 138); SLVT is 17.84% and the band
34.93%. Scan shift through the 36 chains with the slices' and four-state reset on the gates pass.
``make check-cases`` passes on t21: every own check fails on its bad input, among them the new
``supply_straps`` case (1 pin), the lumped current with the supply points (4.029% and 4.525%) and a
supply-point grid that lands on no strap.

Sign-off
--------

The whole run of ``signoff/psp_top.toml`` with ``--record`` on t21, from the working copy of commit
72e278b:

::

   PASS  ir           2 of 2 items passed, 955 s
   FAIL  electrical   7 of 13 items passed, 503 s
   PASS  slack        42 of 42 items passed, 503 s
   PASS  drc          3 of 3 items passed, 2528 s
   PASS  lvs          7 of 7 items passed, 860 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL psp_top (not signed off): 28 passed; failed: electrical

IR drop passes at sign-off for the first time: 1.78% on VDD and 1.10% on VSS against 2.0% (t19:
4.2257% and 2.6461%), as the stand-in foretold on t19's database, so the ``tool:`` row is gone. Setup
is +5.2 ps at SS (``in3_valid`` into ``u_slice3``; t19 +15.0 ps) and hold +10.2 ps at FF. Power is
409.9 mW and the cell area 3,875.8 um2. ``scripts/ir_spread.sh`` reads 0.476% and 0.669% with the
slices' current at the vias, and 1.691% and 2.141% with the supply points at 50 um
(``ir-top-points``, which fails). Worst paths and the worst slew pins are in
``runs/t21_signoff_worst_paths.txt``.

Electrical fails on 39 pins at SS (36 at FF), worst 0.627 ns, all on the APB runs between the north
edge and the band: the output ports' repeater chains and the input buffers. t19 had none. The
repeaters stand where t19's did, but the runs between them no longer find an M7 track over
``u_slice2`` near the APB ports' column. In t19 ``apb_prdata[28]``'s middle run went straight up on
M7 at x = 172.2 um (216 um); in t21 it runs 80 um along the band on M2 and 111 um through the channel
on M4 before crossing at x = 68.7 um (400 um in all). The three VDD straps at the slices' middles and
the ECO's blocked tracks leave too few M7 tracks there. The row ``psp_top:electrical`` was added
after the run had read ``signoff/pending``, so the run's verdict is FAIL; with the row a run reads
OPEN.

Not run on t21: ``make handoff`` and the slice's sign-off again (its files did not change). Next:
give the APB runs their M7 column back (the middle straps over the slices only where the runs do not
need it, or the blocked tracks spared there) and route the top again, then the denser M9 grid for
the plan's supply points.
