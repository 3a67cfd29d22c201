r11d: the slice's tree balanced on its routed arrivals
======================================================

r11d is r11c (``runs/r11c_slice_fast_lift.rst``) with two more ECO rounds on its routed database;
rounds 1 to 10 are r11c's. It is the attempt on the slice's own clock tree after the key cache's
mend: r11c read 304 to 458 ps with 154 ps of skew at SS (204 to 329 ps, 125 ps at FF), against
r10q's 317 to 416 ps and 98 ps (212 to 293 ps, 82 ps) and the plan's 350 ps and about 50 ps.

Cause
-----

The tree builder (``flow/scripts/clock_tree.tcl``) balances the tree at placement, on the
platform's estimate for clock wire, by putting a small buffer ahead of each branch whose mean
arrival is early (``clock_delay_*``). Read on r11c's extracted parasitics at SS, tracing each
register's clock pin to the root (a probe on sign-off's database and parasitics):

- Below the six top branches the subtrees' mean arrivals spread from 333.6 to 380.1 ps. The two
  latest, ``clock_branch_3_5`` (2,997 sinks, mean 379.3 ps) and ``clock_branch_3_1`` (1,515 sinks,
  380.1 ps), still had their balancing buffers in front (``clock_delay_4``, 25.9 ps, and
  ``clock_delay_1``, 22.3 ps): routed, the branches that the estimate read early are late.
- ``clock_branch_2_26`` stands at (182, 175) um, 31 um beyond its load ``clock_branch_1_130`` at
  (209, 154), and is reached through two trunk repeaters that pass that load on the way, so the
  111 registers below ``clock_branch_1_130`` (key cache ``engine_key``, miss tracker ``entry_key``,
  descriptor ``key_hold``) came at 452 to 458 ps, the latest of the slice.
- ``clock_branch_1_110`` stands 44 um east of three of its clock gates (``u_realign/_18032_`` to
  ``_18034_``), which stand beside its own driver, so their 18 registers came at 448 to 449 ps.

Two wrong placements of branch drivers and balancing buffers that the placement estimate misjudged
make up the late end; r11's tree, before any ECO round, already read 300 to 445 ps.

Rounds 11 and 12
----------------

``flow/scripts/eco.tcl`` takes ``ECO_CLOCK_BALANCE``: on the routed nets, before any other change,
it writes the tree's buffers and gates with their arrivals at both corners, and every register and
SRAM clock pin with its arrivals, whether it is a port register, and its worst setup and hold slack
as a path's end and as its start. ``flow/scripts/clock_balance.py`` then chooses edits one at a
time: a balancing buffer removed, a delay buffer (``BUFx4f``, the median delay of the tree's
balancing buffers, 20.7 ps at SS) put ahead of an early node, or a node moved to its parent's or
grandparent's input net where that net's driver stands no farther from it than from the ancestor
that it drives now. Each edit must bring the sinks nearer a band of 40 ps either side of the median,
may make no corner's latest arrival or skew larger, may not take the port registers beyond their
starting distance from their mean, and may not take any register's setup slack under 5 ps or its
hold slack under -15 ps, judged per register as if each of its paths moved alone. The edited nets
lose their extracted parasitics in that session, so round 11 only edits and routes, and round 12
swaps threshold voltages and repairs hold, as round 10 does, on round 11's routed result.

``make slice-eco`` runs twelve rounds. Run from round 11 on round 10's result
(``ECO_START=round11``, 8 threads)::

   [INFO FLW-0905] Clock tree: 1759 nodes and 12307 sinks (2290 port registers) written for the balance.
   clock_balance: start, slow 282.0 to 425.4 ps (port registers within 44.4, ...), fast 189.5 to 306.3 ps (within 44.7, ...)
   clock_balance: lift clock_repeater_31 clock_branch_2_26 (111 sinks, -31.0 / -21.7 ps)
   clock_balance: lift clock_leaf_28 clock_branch_1_12 (2 sinks, -26.7 / -17.2 ps)
   clock_balance: lift clock_repeater_34 clock_branch_2_18 (22 sinks, -28.7 / -19.6 ps)
   ...
   clock_balance: ins clock_branch_3_4 - (3280 sinks, +20.7 / +11.7 ps)
   clock_balance: rm clock_delay_15 - (167 sinks, -22.5 / -13.1 ps)
   clock_balance: 18 edits
   [INFO FLW-0940] 30 nets rerouted after the ECO.

The session's own arrivals carry no derate, so its figures read about 7.5% under sign-off's. The
18 edits: 8 lifts, 2 balancing buffers removed, 8 delay buffers put ahead of early branches. The
30 nets routed with 0 violations. Round 12 (the same Makefile, run on)::

   [INFO FLW-0956] 7 threshold-voltage swaps kept (0 for setup, 7 for hold, 0 for slew).
   [INFO RSZ-0046] Found 57 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 58 hold buffers.
   [INFO FLW-0940] 115 nets rerouted after the ECO.

The 115 nets routed with 0 violations.

Two first tries of round 11 were stopped. The first swapped and repaired hold in the same round,
on the edited nets read without their wires; it was stopped before routing. The second keyed the
port registers by the name that ``eco_port_registers`` gives (the name within a module, without the
database's escaped brackets), so that only 54 of the 2,290 port registers counted against the port
constraint; routed, it read 322.0 to 434.1 ps, 112.1 ps at SS, with the port registers within 46.1
ps of their mean at SS and 47.1 ps at FF (a probe's own measure, which read 48.5 and 48.4 ps on
r11c, where sign-off read 43.5 and 45.6 ps). With the port set mended in ``eco.tcl``, round 11
routed read 322.9 to 429.2 ps, 106.3 ps at SS and 214.7 to 308.1 ps, 93.3 ps at FF, with the port
registers within 33.1 and 36.8 ps by the same measure; the session had estimated 300.9 to 401.0 ps
without derates, which is 323.5 to 431.1 ps with sign-off's 7.5%.

Clock tree
----------

``scripts/clock_report.sh`` on r11d's routed database:

=============  ==========================  ==========================
build          SS (insertion, skew)        FF (insertion, skew)
=============  ==========================  ==========================
r10q           317 to 416 ps, 98 ps        212 to 293 ps, 82 ps
r11 (no ECO)   300 to 445 ps, 145 ps       200 to 318 ps, 118 ps
r11c           304 to 458 ps, 154 ps       204 to 329 ps, 125 ps
r11d           323 to 429 ps, 106 ps       215 to 308 ps, 93 ps
=============  ==========================  ==========================

The skew fell by 48 ps at SS and 32 ps at FF, and the latest arrival by 29 ps, but r11d stays wider
than r10q (by 8 and 11 ps) and later at SS (by 13 ps). The latest sinks are still the 18 registers
behind ``u_realign``'s three gates, whose move to the input net of their branch (beside them) the
hold guard refuses (their registers launch paths with 16 ps of hold at FF, and the move brings them
77 ps earlier there), and the packet queue's registers below ``clock_branch_1_152``.

.. image:: psp_slice_route_r11d_clock.png

*r11d's clock wiring (M5 and M6 trunk, leaves below), north up, from* ``scripts/layout_image.tcl``
*with CLOCK=1.*

Sign-off
--------

One whole run of the slice's sign-off on r11d (``signoff run signoff/psp_slice.toml --record -j 5``,
31.9 min) ended ``SIGNOFF PASS psp_slice``: 27 checks passed; the lock and the record were not
compared in that run, since it ran from a second checkout where the lock is not found. The one
``make signoff THREADS=7`` run over both levels on commit 3fee25d's build compared them and ended
``SIGNOFF PASS psp_slice`` with 29 checks passed (27.9 minutes, the same figures)::

   PASS  clocks       10 of 10 items passed, 1177 s
   port_skew/func/SS/core_clk  0.030974 ns (at most 0.04715), 0 of 2298 port registers over
   port_skew/func/TT/core_clk  0.031431 ns (at most 0.04715), 0 of 2298 port registers over
   port_skew/func/FF/core_clk  0.036958 ns (at most 0.04715), 0 of 2298 port registers over
   setup/func/SS  0.011492 ns, _8977_/QN to u_miss_tracker/lookup_entry[0]_reg/D
   hold/func/FF   0.009666 ns, u_key_cache/engine_key[187]_reg/QN to u_key_cache/u_key0_hi/u_macro/wd_in[59]
   SIGNOFF PASS psp_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=============  ===========================  ============  ===========  ==========
build          port skew SS / TT / FF       setup (SS)    hold (FF)    power
=============  ===========================  ============  ===========  ==========
r10q           37.9 / 38.2 / 40.6 ps
r11c           43.5 / 44.5 / 45.6 ps        +6.1 ps       +3.8 ps      99.89 mW
r11d           31.0 / 31.4 / 37.0 ps        +11.5 ps      +9.7 ps      99.91 mW
=============  ===========================  ============  ===========  ==========

The port registers' skew is the best of any build; cell area 10,316 um2 (r11c 10,311).

Found and listed
----------------

- ``eco_port_registers`` keys the port registers by the name that the timer gives within a module,
  so that registers of one name in two modules share a key; the port-skew swaps and the lifts that
  use it judge a subset. Not mended, since it moves every earlier round.
- The balance judges each edit by the routed arrivals and fixed stage delays, without the edited
  nets' new wires.
- The hold guard judges each register as if every path moved alone, which refuses moves whose
  paths both move together.
