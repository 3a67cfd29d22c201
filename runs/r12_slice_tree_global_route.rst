r12: the slice's tree balanced on global-route parasitics
=========================================================

r12 is the slice built again from its RTL (the key cache's mend, unchanged) with a tree that is
balanced on global-route parasitics before any timing repair, and with three ECO rounds in place
of r11d's twelve. The build folder was empty, so every stage ran (8 threads).

Cause
-----

The tree builder (``flow/scripts/clock_tree.tcl``) balances the tree at placement, on the
platform's estimate for clock wire, by putting a small buffer ahead of each branch whose mean
arrival is early. Routed, the tree reads differently: r11's routed tree, before any ECO round,
spread from 300 to 445 ps at SS with 145 ps of skew, since the subtrees that the estimate read
early came late with their balancing buffers in front, and branches whose wires double back past
their loads came later still (``runs/r11d_slice_tree_balance.rst``). r11's ECO rounds 7 to 12
balanced the routed tree afterwards, but each edit there had to be judged against setup and hold
slack that the repairs had already spent, and the hold guard refused the moves that the latest
sinks needed; r11d ended at 323 to 429 ps, 106 ps (FF 93 ps), against r10q's 317 to 416 ps, 98 ps
(FF 82 ps).

Change
------

With ``CLOCK_TREE_GRT_BALANCE`` set to a number of passes (``make slice-cts`` sets four, with
``CLOCK_TREE_GRT_EDITS=80`` and ``CLOCK_TREE_GRT_BAND_PS=25``), the tree builder routes the
placed design globally once its tree stands and is balanced on the estimate. Each pass reads every
sink's arrival at both corners on the global route's parasitics, lets
``flow/scripts/clock_balance.py`` (the ECO's balance) choose edits, makes them and routes the
changed nets again incrementally. The edits are those of the ECO's balance: a balancing buffer
removed, a delay buffer put ahead of an early node, a node moved up to its parent's or
grandparent's input net. Before timing repair slack says nothing, so the guard on setup and hold
is off (every slack is written as 1e6 ps); the balance still keeps the port registers within their
starting distance from their mean and never makes a corner's latest arrival or skew larger. The
tree's dump and edits moved from ``eco.tcl`` to ``flow/scripts/clock_balance.tcl``, which both
use.

The global route stage clears every guide first (``flow/scripts/grt_pre.tcl``): its route
replaces the tree stage's guides on every net that it routes, but ten nets that the later repairs
left with one pin kept theirs, and the first detailed route stopped on their drivers (DRT-0222).

Figures at the tree stage
-------------------------

The tree stage (``make slice-cts``, 8 threads) on the mended netlist's placement, which is r11's::

   [INFO FLW-0996] Clock tree: 183 delay buffers, 240 drivers upsized; 12307 sinks at 365 to 486 ps (slow, placement).
   clock_balance: start, slow 305.7 to 461.3 ps (port registers within 59.7, ...), fast 207.6 to 339.4 ps (within 51.9, ...)
   [INFO FLW-0890] Clock tree balance on the global route, pass 1: 33 edits.
   clock_balance: start, slow 294.2 to 386.8 ps (port registers within 30.9, ...), fast 202.3 to 271.3 ps (within 28.0, ...)
   [INFO FLW-0890] Clock tree balance on the global route, pass 2: 20 edits.
   [INFO FLW-0890] Clock tree balance on the global route, pass 3: 13 edits.
   [INFO FLW-0890] Clock tree balance on the global route, pass 4: 2 edits.
   [INFO FLW-0891] Clock tree: 12307 sinks at 320 to 382 ps (slow, global route).
   [INFO FLW-0891] Clock tree: 12307 sinks at 221 to 273 ps (fast, global route).

The first pass's starting figures are the tree as the estimate had balanced it, read on the global
route: 305.7 to 461.3 ps, close to r11's routed 300 to 445 ps. Pass 1 lifted the subtrees that
r11d's record names (``clock_branch_1_130`` below ``clock_branch_2_26``, ``u_realign``'s gates up
to ``clock_branch_1_110``), removed ``clock_delay_4`` ahead of 2,997 sinks and put delay buffers
ahead of thirteen early second-level branches. The tree's repair then put in 9,055 hold buffers
(r10: 9,294) and left setup at +0.01 ps and hold at +9.0 ps on placement estimates.

Trial r12a: the tree stage's balance alone
------------------------------------------

The first build ran the balance at the tree stage only. The global route stage then read setup
-179.4 ps before its repair and -13.6 ps after it (r9 -168 and -72.0, r10 -170.3 and -24.3), with
846 hold buffers. Detailed routing ended with 0 violations, and the flow's final report read setup
-72.1 ps and TNS -1,295 ns. ``scripts/clock_report.sh`` on its routed database::

   all        12307 pins  min   288  p5   309  p50   374  mean   372  p95   422  max   451  skew   164 ps   (slow)
   all        12307 pins  min   198  p5   208  p50   259  mean   254  p95   297  max   317  skew   119 ps   (fast)

That is wider than r11 before any ECO round (300 to 445 ps, 145 ps). The cells of the tree had not
moved; the wires had. Traced from the root on the routed parasitics (a probe's arrival at each
tree cell, slow corner), against the tree stage's global route:

- ``clock_repeater_0`` to ``clock_branch_3_5`` (2,997 sinks below): 4.6 ps of wire on the tree
  stage's route, 31.2 ps routed; the net took 85 um of M5 and 26 um of M6 between pins 36 um apart.
  The sinks below came 59.7 ps later on average than the balance had read them.
- ``clock_repeater_11`` to ``clock_repeater_10`` (1,730 sinks below): 23.7 ps on the tree stage's
  route, 3.7 ps routed (44 um for 47 um); the sinks below came 28.9 ps earlier.
- ``clock_branch_1_186`` (the latest registers, ``u_key_cache/engine_key`` behind one gate copy):
  140 um of M5 and M6 for loads within 25 um, 42 ps to the gate, against 6.5 ps.

The global route stage routes the design again after the tree's repair, with about 10,000 more
cells, and its congestion iterations (nine extra) detour other trunk wires on M5 and M6, the only
layers that trunk nets may take. The balance had corrected the detours of one global route, and
the detailed router followed another. The build was stopped in its first ECO round.

The build now also balances the tree on the global route stage's own route, after its repairs
(``flow/scripts/grt_post.tcl``, ``CLOCK_TREE_GRT_BALANCE_POST=3`` in ``make slice-grt``): the
detailed router follows that route's guides. The ECO takes three rounds (``Makefile``, slice-eco):
resizer repairs with the port repeaters, then threshold-voltage swaps and load splits, then swaps
and hold repair; r11d's rounds that regroup, lift and balance the tree on its routed arrivals are
not used.
