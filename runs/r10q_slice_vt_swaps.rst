r10q: threshold-voltage swaps on the slice's routed result
=========================================================

r10p, the slice of the build until this run, missed four sign-off bars by small amounts: setup
-20.5 ps on 126 endpoints, hold -3.7 ps on one scan link, slew on 24 to 38 pins, and the port
registers' clock skew at 59.4 ps against 47.15 ps (``t18_boundary_slew.rst``). Second ECO rounds
with the resizer's repairs had lost setup or hold through cells that it judged by wire-load models
(``r10_slice_eco_rounds.rst``). r10q keeps r10p's first round as built and adds rounds that change
no wire of an existing net, or few, so that what the ECO's timer reads is what sign-off extracts.

Reading the misses
------------------

A session with sign-off's own database, parasitics and libraries, all three corners loaded, read
r10p's figures to the tenth of a picosecond (setup -20.48 ps, hold -3.69 ps, port skew 59.1 ps over
2,290 port registers against sign-off's 59.4 ps over 2,299) and showed each miss's cause:

- Setup: 109 of the 126 endpoints are ``u_miss_tracker/entry_key[1][*]``, launched by the tag SRAM
  ``u_key_cache/u_tag1`` and all of whose data cells are already SLVT. The SRAM's clock arrives 36 ps
  after the capturing registers' (its leaf ``clock_leaf_19``, an LVT ``BUFx8``, clocks it alone), and
  the ``entry_key[1]`` registers launch nothing tighter than 248 ps and have at least 16.9 ps of hold
  at the fast corner. The rest come from ``key_req_ready`` (-10.3 ps, an input port), from
  ``key_read_bank_last`` and ``stage_context[26]`` into ``out_desc`` (-6.7 and -5.3 ps), through RVT
  and LVT cells.
- Hold: the scan link ``stage_data[0][90]`` to ``[163]`` through one SLVT ``BUFx2`` (``wire24136``).
- Slew: all 38 pins are loads of one net, ``u_desc_build/net12971``: a ``BUFx10`` drives the reset
  term of 109 descriptor registers (63 fF); its far pins see 277 ps at SS and 350 ps at FF.
- Port skew: the 149 port registers more than 44 ps after the mean sit on five level-1 branches
  under the north pins, whose level-1 buffers and leaves are LVT; everything above them is SLVT but
  one delay cell (``clock_delay_4``).

The method
----------

ASAP7's flavours of a cell share its outline and pins (the LEF differs only in the implant layers),
so a swap keeps every wire. ``flow/scripts/eco.tcl`` has three steps for such rounds, each set by
round, and ``make slice-eco`` now runs three rounds:

- ``ECO_SLEW_SPLIT`` (40 loads): a buffer-driven net over the slew limit gets copies of its buffer,
  each with a band of the loads along the longer side of their box.
- ``ECO_VT_SWAP`` with ``ECO_VT_SKEW_PS`` (44 ps, 3 ps inside the bar): the nearest non-SLVT buffer on
  each late port register's clock path becomes SLVT, pass by pass; the registers still late move to
  leaf copies one stage up. Each arrival is taken midway between early and late at the slow corner,
  as sign-off takes it; clock gates are left out, as sign-off leaves them.
- Setup and hold by swaps, each judged by the timer and kept only if the total negative slack (below
  ``ECO_VT_SETUP_MARGIN``, 5 ps; ``ECO_VT_HOLD_MARGIN``, 3 ps) improves, the other side's slack is no
  worse, and after a clock buffer's swap every port register stays within 44 ps of the mean:
  the launching clock path faster, the capturing leaf and its parent slower, data cells faster for
  setup; data cells or the launching register slower, the capturing leaf faster or the launching
  leaf slower for hold; for slew, the driver of a pin over the limit SLVT.
- ``ECO_REPAIR`` 0 leaves the resizer's repairs out of these rounds, and ``ECO_ROUTE_ALL`` 0 routes
  only the nets whose pins changed.

Round 2
-------

On r10p's routed and extracted database (8 threads)::

   [INFO FLW-0950] u_desc_build/net12971: 108 loads split over u_desc_build/place12973 and 2 copies.
   [INFO FLW-0951] Port registers: mean 325.9 ps at the slow corner, 59.1 ps the farthest from it, 149 later by over 44 ps.
   [INFO FLW-0952] Pass 1: 15 clock buffers to SLVT; mean 323.3 ps, farthest 46.7 ps, 28 later by over 44 ps.
   [INFO FLW-0952] Pass 2: 1 clock buffers to SLVT; mean 323.3 ps, farthest 46.8 ps, 27 later by over 44 ps.
   [INFO FLW-0953] 27 port registers moved to 3 leaf copies one stage up; mean 322.9 ps, farthest 44.0 ps, 0 later by over 44 ps, the copies' nets by wire-load models.
   [INFO FLW-0954] Setup before the swaps: total negative slack -2601.0 ps at the slow corner.
   [INFO FLW-0955] Setup pass 1: 46 swaps kept; total negative slack -0.2 ps, worst 4.8 ps.
   [INFO FLW-0955] Setup pass 2: 1 swaps kept; total negative slack 0.0 ps, worst 5.6 ps.
   [INFO FLW-0957] 0 pins over the slew limit after 4 drivers to SLVT.
   [INFO FLW-0956] 70 threshold-voltage swaps kept (47 for setup, 3 for hold, 4 for slew).
   [INFO FLW-0940] 11 nets rerouted after the ECO.

(The setup sums count from the 5 ps margin.) Of the 70 swaps, 58 are clock buffers (21 to SLVT for
the port skew and the SRAM's launch, 37 leaves and level-1 branches to RVT, so that the
``entry_key`` registers and others take the clock later) and 12 data cells. The 11 changed nets
routed in 10 minutes to 0 violations (peak 16.3 GB); the router's first pass met 1,841 violations
where the new cells stood on existing wires, and cleared them in four passes.

The flow's final report on round 2 read setup -3.36 ps (TNS -8.4 ps) on ``key_req_ready`` to
``u_miss_tracker/key_req_spi[31]``, hold +4.12 ps and one pin 0.58 ps over the slew limit
(``u_hold_buffer.stage_data[0][869]_reg/D``, driven by a ``BUFx5`` that the round had already made
SLVT).

Round 3
-------

A third round read round 2's routed result. The three leaf copies had come out later once routed
than their estimate (the farthest port register 50.2 ps from the mean, against 44.0 ps estimated):
the two latest registers moved to one more copy, one stage further up (estimate 39.1 ps). The slew
step now ends with a buffer one drive strength up where a swap cannot help; ``place11777`` went
from ``BUFx5`` to ``BUFx6f`` and no pin was left over the limit. Setup below the 5 ps margin: none.
Five nets were routed again, to 0 violations.

A whole sign-off run on round 3 (``signoff run signoff/psp_slice.toml -j 6``, commit 0229695)
passed ``clocks`` (port skew within 47.15 ps at every corner) and ``electrical`` (no slew miss at
any corner); both failed only on their pending rows, which had nothing left under them. ``slack``
missed setup by 2.33 ps on three endpoints, ``key_req_ready`` into ``key_req_spi[31]`` and two more
(3.9 ps in all); hold passed. The ECO's session had read those paths at more than 5 ps. The input
port's budget counts from the register nearest the mean clock arrival (``at_mean_arrival``), which
the constraints pick when they are read, and the ECO read them before the parasitics, so that it
picked by arrivals without wires, and another register than sign-off's.

Round 4
-------

``ECO_PARASITICS_FIRST`` (round 4 only) reads the extracted parasitics before the constraints::

   [INFO FLW-0951] Port registers: mean 323.7 ps at the slow corner, 39.1 ps the farthest from it, 0 later by over 44 ps.
   [INFO FLW-0954] Setup before the swaps: total negative slack -42.6 ps at the slow corner.
   [INFO FLW-0955] Setup pass 1: 2 swaps kept; total negative slack 0.0 ps, worst 5.5 ps.
   [INFO FLW-0956] 2 threshold-voltage swaps kept (2 for setup, 0 for hold, 0 for slew).
   [INFO FLW-0940] 0 nets rerouted after the ECO.

With the reference register that sign-off picks, the session read the sign-off miss (-42.6 ps
summed below the 5 ps margin). ``clock_leaf_21``, the leaf of the ``key_req_spi`` registers, went
to RVT and ``u_miss_tracker/_09516_`` to SLVT: setup +5.5 ps and hold +3.7 ps in the session. No
wire changed.

The views were written from round 4's result (``make slice-abstract``).

Sign-off
--------

The whole run on round 4 (``signoff run signoff/psp_slice.toml -j 6`` from a clean checkout of
commit 4505ac0, 28 minutes) passed every check but ``record``, whose recorded setup slack was
r10p's; the record was renewed (``--record --only slack``)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       17 of 18 items passed
           fail setup_slack_ns: 0.005474, recorded as -0.020476 (within 0.0189)
   SIGNOFF FAIL psp_slice (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r10p
     - r10q
     - Bar
   * - setup slack, SS
     - -20.5 ps (126 endpoints)
     - +5.5 ps (``u_tag1`` to ``entry_key[1][183]``)
     - 0
   * - hold slack, FF
     - -3.7 ps
     - +3.7 ps (the same scan link)
     - 0
   * - slew, pins over at SS, TT, FF
     - 26, 24, 38 (worst 0.350 ns)
     - 0, 0, 0 (worst 0.315 ns at SS)
     - 0.32 ns
   * - port skew at SS, TT, FF
     - 59.4, 53.4, 50.6 ps
     - 37.9, 38.2, 40.6 ps (0 of 2,299 over)
     - 47.15 ps
   * - clock skew, SS (sign-off's figure)
     - 97.9 ps
     - 91.9 ps
     - 
   * - cell area, cells
     - 10,140.2 um2, 72,870
     - 10,141.9 um2, 72,876
     - 
   * - power, typical corner (clock)
     - 98.99 mW (9.60 mW)
     - 99.07 mW (9.68 mW)
     - 
   * - IR drop
     - 0.764%
     - 0.764%
     - 1.0%

A second whole run, from a clean checkout of commit aa9663f with the renewed record, ended::

   SIGNOFF PASS psp_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's own checks, run one by one on r10q after the sign-off (``scripts/run_check.sh`` as
``make own-checks`` calls it):

- ``scripts/clock_report.sh``: 317 to 416 ps and 98 ps of skew at SS (r10p: 317 to 422 ps, 105 ps),
  212 to 293 ps and 82 ps at FF (r10p: 212 to 295 ps, 84 ps); fails against the plan's 350 ps and
  50 ps, as before.
- ``scripts/layout_rules.sh``: reserved tracks 0 and padding 0 pass; trunk nets below M5, 276
  segments (r10p: 278), fails, as before.
- ``tests/scan/run.sh``: SCAN PASS through all eight chains. ``tests/reset_x/run.sh`` on the gates:
  RESET_X PASS.

Not run on r10q: flat timing and the IR check (both need the top), the check cases, and the top on
r10q's views. The views differ
from r10p's, since the port registers' clocks moved, so the top (t18d, built on r10p's views) is to
be built again on them; that build (t19) was started and had not ended when this record was written.

What is left
------------

- The margins are thin: setup +5.5 ps and hold +3.7 ps, where flat timing read a slice's hold 4 to
  6 ps worse inside the top than alone (``signoff help closing``).
- The leaf copies' new nets were judged by wire-load models and came out up to 6 ps later once
  routed; only the next round saw it.
- The round's setup and hold sums stop at a 5 ps and a 3 ps margin; the steps know no other
  corner than those loaded (slow and fast), and sign-off's typical corner passed by itself.
