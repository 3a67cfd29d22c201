t18d: free tracks beside the runs past the slices (the build)
============================================================

t18d is t18's routed top taken through its ECO again, now with the step that frees an M7 track on
each side of every run past a slice (``make top-eco`` sets ``ECO_CROSSING_MASTERS=psp_slice
ECO_CROSSING_LAYER=M7 ECO_CROSSING_BUFFER=BUFx16f_ASAP7_75t_L``). The trial t18c
(``runs/t18c_runs_past_slices.rst``) had shown that the step removes the top's slew misses, and that
its route left 7 violations on two branches of the APB clock's tree. t18d makes two changes to the
step and is the build: its route is clean, and sign-off's electrical check passes at the top.

Clock columns
-------------

Every fourth M7 track is reserved (index 0 modulo 4), and the step blocks the track at index 2 over
each slice. A clock net keeps the tree's rule of double spacing (``CTS_NDR_9``), so over a slice its
only legal track is the one at index 2, where both neighbours are free. t18c blocked it under the
APB clock's branches ``net7642`` and ``net7644``, and the router reported metal spacing to the
obstruction on each of them. The step now collects the M7 wires of every clock net (a ``CLOCK`` net
or one with a non-default rule) before it blocks anything, and leaves open each track within three
tracks of such a wire over a slice::

   [INFO FLW-0924] 4738 tracks of M7 blocked over 4 instances of psp_slice, 6 left open beside the
                   wires of 93 clock nets.

Drivers' threshold voltage
--------------------------

t18c kept every driver that was already a ``BUFx16f``, of any threshold voltage. Ten key bits into
``u_slice3`` ended 321 to 356 ps at the slice's pins behind RVT ones. The step now swaps a
``BUFx16f`` of another threshold voltage for the LVT master, and keeps only a wider buffer or an
SLVT one::

   [INFO FLW-0923] 1371 nets run past psp_slice over 40 um: 1337 drivers resized and 33 buffers
                   added to BUFx16f_ASAP7_75t_L; 0 other nets had wires on the blocked tracks.

Against t18c's 694, the 643 more resized drivers are those swaps. Both cells have the same width,
so legalization moved nothing for them.

The run
-------

``make top-eco`` (``flow/stage.sh psp_top eco``, eight threads) on t18's routed database, from
commit 6aab1c4's flow. The repairs read as t18's (setup -31.2 to +12.2 ps at placement parasitics,
146 hold buffers, 27 buffers halfway, 358 port repeaters on 175 output nets), and 2,446 nets were
routed again. The detailed route stopped twice on a pin without an access point, the same two as
in t18c (``u_counters/slice_count[15][5]_reg/SE``, then ``key_fill_key[214]_reg/D``). The stage
listed each and started the route again. The third route:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time
   * - 0
     - 2,924
     - 17 min
   * - 1
     - 187
     - 23 min
   * - 2, 3, 4
     - 138, 8, 0
     - 3.5 min

It ended in 44 minutes with 0 violations (peak 9.6 GB). The whole stage, GDS merge included, took
100 minutes.

The slice's ECO and views were not run again. Their stage keys were renewed for the new
``eco.tcl`` (``STAGE_RENEW_KEY=1``), since the step acts only with ``ECO_CROSSING_MASTERS`` set,
which the slice's target does not set.

Results
-------

Sign-off is the whole run of ``signoff/psp_top.toml`` from a clean checkout of commit 03c4903, on
the stages built above, and the slice's whole run from commit 83521fe, whose slice files are the
same; the own checks are those of ``make own-checks`` on that checkout. Flat timing reads both levels' routed databases at the slow corner in ``func``.

.. list-table::
   :header-rows: 1

   * - Figure
     - t18
     - t18d
   * - slew at the top's cells, SS (sign-off)
     - 14 pins over, worst 0.458 ns
     - 0 over, worst 0.269 ns (``wire7236/A``); 0.266 ns at TT and FF
   * - setup, SS; hold, FF (sign-off)
     - +12.2 ps; +10.1 ps
     - +12.7 ps (``_4958_`` to ``key_fill_key[223]_reg``); +10.1 ps
   * - router's violations
     - 0
     - 0
   * - flat: cell inputs over 320 ps on nets across a slice's edge
     - 136 at SS (worst 540.9 ps), 91 at FF
     - 8 at SS (worst 473.6 ps), 4 at FF (467.9 ps)
   * - flat: setup, hold at SS
     - -20.5 ps, +2.3 ps
     - -20.5 ps (inside a slice, as before), +1.3 ps
   * - flat: insertion and skew at SS
     - 443.5 to 662.5 ps, 150.6 ps
     - 443.5 to 662.5 ps, 150.6 ps
   * - trunk segments below M6 (``scripts/layout_rules.sh``)
     - 140 (114.2 um)
     - 138 (114.6 um on 67 nets)
   * - SLVT share, band utilization
     - 17.9%, 34.73%
     - 17.84%, 34.93%

The whole run's lines (worst paths in ``runs/t18d_signoff_worst_paths.txt``)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       18 of 19 items passed
           fail cell_area_um2: 3873.7, recorded as 3749.3 (within 75)
   SIGNOFF FAIL psp_top (not signed off): 27 passed; failed: record; open: ir, levels

A first run of the same checkout had failed ``electrical`` on the pending row for the top's slew,
since nothing was left under it, and was stopped; the row was dropped (commit 03c4903) and the run
started again. ``record`` failed on cell area alone: the 694 smaller drivers made ``BUFx16f`` add
124 um2 (3.3%), so the record was renewed with ``signoff run signoff/psp_top.toml --record --only
size,placement,routing,power,slack,constrained``. IR drop reads as before (4.2223% on VDD, 2.6441%
on VSS, the ``tool:`` row), and the own stand-in 0.868% and 0.994%. Power is 409.6 mW, the top's
clock 2.32 mW.

The eight pins left
-------------------

Seven are key bits into ``u_slice3`` at 320.8 to 355.1 ps (``key_fill_key[223]`` the worst), each
behind an LVT ``BUFx16f`` in the band. Their runs are the longest on M7, about 210 um over
``u_slice2``, and the driver's swap took the worst only from 356 to 355 ps, so the drivers are not
what limits them. The eighth, ``key_req_ready[0]`` into ``u_slice0`` at 473.6 ps, is the one run
that does not go over a slice: its pin lies at the slice's west edge (x = 9.3 um), and the router
took it 216 um down the west margin on M3, where the blocked tracks do not reach, from a new
``BUFx16f`` in the band. Neither level's sign-off sees these pins, since each reads the other
through a timing view.

What was not run
----------------

The top's views and ``make handoff`` were not written from t18d; the hand-off of t18 stands.
``signoff run --release`` was not run.
