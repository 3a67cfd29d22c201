r11: the slice from synthesis on the key cache mend
===================================================

r11 is the slice built again from its RTL after the key cache's tag address mend (the generation
clear's zero tag could be steered to a broadcast's places, ``runs/rtl_changes.rst``). The build
folder was empty, so every stage ran (``make slice slice-abstract``, 8 threads). Flow files are
r10q's, and its ECO rounds ran as before.

The four rounds of r10q
-----------------------

The ECO's first four rounds read, on r11's own layout:

.. list-table::
   :header-rows: 1

   * - Round
     - Before (ECO session, setup / hold)
     - What it did
   * - 1
     - -40.4 / -18.8 ps
     - resizer repairs, 9 slew buffers halfway, every net routed again
   * - 2
     - -72.4 / +1.4 ps
     - 171 threshold-voltage swaps (147 for setup), 20 nets routed again
   * - 3
     - +4.7 / -14.4 ps
     - 91 port registers to 5 leaf copies, 111 swaps (109 for hold)
   * - 4
     - -2.8 / -23.4 ps
     - 67 port registers to 9 leaf copies, 18 swaps

A sign-off run of ``slack``, ``clocks`` and ``electrical`` on round 4 read setup +8.8 ps and hold
-22.1 ps at FF on 227 endpoints, the worst ``scan_in[5]`` into ``u_realign/stage_context[15]``
and ``key_fill_*`` into their port registers::

   fail hold/func/FF: -0.022101 ns (at least 0), scan_in[5] to u_realign/stage_context[15]_reg/SI; 227 of 27357 endpoints miss, by 1.606 ns in all

The port registers there take the clock 55 ps after the reference register at FF, so an input with
no minimum delay needs hold buffers. Rounds 2 to 4 make no repair of the resizer's, and each
round's leaf copies moved clock arrivals again: r11's port registers came out up to 50.4 ps from
the mean once routed, where r10p's first swaps had brought them to 44 ps.

Round 5
-------

A fifth round repairs with the resizer again (``ECO_REPAIR``, no gate copies). Its first try
repaired hold to +10.0 ps in the session and then moved 88 late port registers to leaf copies,
which took hold to -31.8 ps; it was stopped before its route. ``flow/scripts/eco.tcl`` now repairs
hold after the swaps and leaf copies in a round that has both (rounds 1 to 4 are unchanged by it)::

   [INFO FLW-0953] 88 port registers moved to 5 leaf copies one stage up; mean 327.6 ps, farthest 47.4 ps, 65 later by over 44 ps, the copies' nets by wire-load models.
   [INFO FLW-0956] 40 threshold-voltage swaps kept (0 for setup, 40 for hold, 0 for slew).
   [INFO RSZ-0032] Inserted 786 hold buffers.
   [INFO FLW-0940] 1583 nets rerouted after the ECO.

The route ended with 0 violations. A whole sign-off run on round 5 passed hold (+1.8 ps at FF) and
missed setup by 4.4 ps on one endpoint, ``u_realign/_18037_/QN`` into the key SRAM's
``addr_in[2]`` (the next +7.4 ps); it was stopped there::

   fail setup/func/SS: -0.004381 ns (at least 0), u_realign/_18037_/QN to u_key_cache/u_key0_lo/u_macro/addr_in[2]; 1 of 27357 endpoints miss, by 0.004381 ns in all

Round 6
-------

A sixth round swaps threshold voltages only and makes no leaf copies (``ECO_VT_LEAF_COPIES`` 0 for
that round). It read round 5's routed result as sign-off had (setup -4.4 ps, hold +1.8 ps)::

   [INFO FLW-0951] Port registers: mean 328.7 ps at the slow corner, 54.9 ps the farthest from it, 108 later by over 44 ps.
   [INFO FLW-0955] Setup pass 1: 2 swaps kept; total negative slack 0.0 ps, worst 7.1 ps.
   [INFO FLW-0956] 14 threshold-voltage swaps kept (2 for setup, 12 for hold, 0 for slew).
   [INFO FLW-0940] 0 nets rerouted after the ECO.

No wire changed. The views were written from round 6's result (``make slice-abstract``). The port
registers' spread is the open item: round 5's 88 leaf copies, estimated at 47.4 ps by wire-load
models, came out at 54.9 ps once routed, the latest the ``fill_key`` and ``fill_spi`` registers at
383 ps.

Sign-off
--------

The whole run on round 6 (``signoff run signoff/psp_slice.toml --record -j 7``, working copy of
commit c078425 with this record's Makefile, 31 minutes)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   OPEN  clocks       7 of 10 items passed
           fail port_skew/func/SS/core_clk: 0.053976 ns (at most 0.04715), fill_spi[7]_reg/CLK at 0.3836, mean 0.3297; 108 of 2298 port registers over
   SIGNOFF OPEN psp_slice (not signed off): 27 passed; open: clocks

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r10q
     - r11
     - Bar
   * - setup, SS
     - +5.5 ps
     - +6.9 ps (``stage_data[0][645]`` to ``scan_out[2]``)
     - 0
   * - hold, FF
     - +3.7 ps
     - +2.6 ps (``key_fill_spi[14]`` to ``fill_spi[14]``)
     - 0
   * - port skew, SS / TT / FF
     - 37.9 / 38.2 / 40.6 ps
     - 54.0 / 57.7 / 62.7 ps
     - 47.15 ps
   * - IR drop, worst rail
     - 0.764%
     - 0.944%
     - 1.0%
   * - power, typical
     - 99.07 mW
     - 100.1 mW
     -
   * - cell area
     - 10,142 um2
     - 10,310 um2
     -

``runs/signoff.csv`` holds r11's figures. The own checks on r11: layout rules fail on trunk layers
only (234 segments below M5; SLVT 13.78%, utilization 48.39%), and the clock report reads 304 to
464 ps with 160 ps of skew at SS (r10q 317 to 416 ps, 98 ps). Scan shift and four-state reset on
r11's gates were not run.

The port skew is open. Each round's leaf copies were estimated by wire-load models and came out
later once routed, and moving registers costs hold, so a further round would have to place the
copies by their routed arrival or balance the late leaves by swaps alone.

.. image:: psp_slice_route_r11.png

The SRAMs' typical-only views
-----------------------------

Every fakeram is timed from its only view, typical at 0.7 V and 25 C, with the 10% derate that
sign-off asks of a typical-only instance. ``make sram-estimate`` times the slice again with views
scaled by the median TT-to-SS and TT-to-FF spread of the kit's SRAM-flavour cells
(``scripts/sram_corner_views.py``: delay x1.526 and x0.700, transition x1.634 and x0.686, from
504,259 table entries; the RVT flavour gives x1.449 and x0.727), and the standard 5% derate. The
SRAM's clock to ``rd_out`` goes from 218 ps to 333 ps at SS.

On r11 (``make sram-estimate``, routed parasitics):

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - typical view, 10%
     - scaled view, 5%
   * - setup, SS
     - +6.9
     - -88.9
   * - setup, SS, paths that an SRAM launches
     - +23.0
     - -88.9
   * - setup, SS, paths into an SRAM
     - +12.6
     - -13.7
   * - hold, FF
     - +2.6
     - +2.6
   * - hold, FF, paths that an SRAM launches
     - +125.0
     - +72.8

The worst scaled path is the tag SRAM ``u_key_cache/u_tag1`` into the miss tracker's
``entry_key`` registers, the loop that bounded r10p.

The slice's setup closure at SS therefore rests on the typical view. It is an open item
(``signoff/pending``, row ``sram_corner_views``).
