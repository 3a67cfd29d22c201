t11 to t13: the top routed
==========================

t11 is t10's database from its clock tree on, on the views of slice run r8; t12 is the top from its
floorplan on with the two changes that t11 called for, and t13 is t12 with its scan stitching fixed.

t11: the slices as core cells for global routing
------------------------------------------------

Global routing of t10 never converged (278,145 overflow on M3 and M5 over the slices, M7 1.5% used),
although the slice's abstract obstructs M1 to M6 only. Short routes of t10's clock-tree database
(one iteration each, ``-allow_congestion``) showed the global router's capacity over the slices:

.. list-table::
   :header-rows: 1

   * - Variant of the same database
     - M7 resource
     - Total overflow
   * - as built
     - 413,748
     - 288,612
   * - slice abstract without its M6 obstruction
     - 413,748
     - 288,612
   * - slice abstract without any obstruction
     - 413,748
     - 291,005
   * - power grid's special wires removed
     - 447,112
     - 289,809
   * - top layer M9 (not allowed by the limits)
     - 1,082,175
     - 800
   * - slice master as ``CLASS CORE``
     - 3,694,332
     - 4,244

Whatever the abstract holds, the router takes a ``CLASS BLOCK`` instance's outline as blocked up to
the top routing layer, M7 included; as a core cell, the slice keeps its obstructions on M1 to M6 and
its pins, and M7 over it opens. ``flow/scripts/grt_blocks.tcl`` now gives the slice's master
``CLASS CORE`` between pin access and the end of the first whole global route, and ``CLASS BLOCK``
again before the repairs' placement checks, their incremental routes and detailed routing.

.. code-block:: text

   [INFO GRT-0003] Macros: 2
   M7             3694332        305362            8.27%             0 /  0 /  0
   Total          7713376        900363           11.67%             0 /  0 /  0

Global routing and its repairs took 3.7 minutes (3.5 GB): setup -78 ps (TNS -0.45 ns, 12 endpoints,
all slice packet inputs), hold +1.8 ps after 89 hold buffers. Detailed routing ended with no
violations after seven iterations (9,178 after the first) in 48 minutes on eight threads, 10.2 GB at
most; 522 mm of wire, 174 mm of it on M7.

The flow's final report read setup -91.6 ps (TNS -0.56 ns) and hold +3.8 ps; its drop analysis
stopped on the die's south edge (PSM-0069): the lowest row's ground rail lies on the edge, half
outside the die, took no via, and left the rows of the die-edge strips beside slice 0 unconnected.
t11's database has a GDS but no drop figure.

Timing at the slices' pins, from the routed database with its extracted parasitics (one session,
both corners, SPEF read for each):

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup, slow (ps)
     - Hold, fast (ps)
   * - top's packet inputs to the slices
     - -79.6 (``u_slice3/in_valid``)
     - +18.5
   * - top's registers to the slices
     - -29.0 (``u_slice3/rst_n``)
     - +59.7
   * - slices to the top's packet outputs
     - +239.5
     - +48.6
   * - slices to the top's registers
     - +73.4
     - +73.4

The registers that the port budgets count from stand 463 ps after slice 3's clock pin at the slow
corner (730 against 267 ps) and 189 ps after it at the fast corner (401 against 211 ps): 2.45 times
as much at slow as at fast, since the top's side is buffers (its delay chain and register tree) and
the slice's side is mostly the long M7 trunk across the next slice. Inside the slice, its registers'
mean arrival is 384 ps after its pin at SS and 251 ps at FF (slice sign-off, r8), 1.53 times. So at the
slow corner the top's registers stand 79 ps later than the slice's own budgets assume, and at the
fast corner 62 ps earlier. A delay buffer taken off the chain moves the packet inputs' setup by about
25 ps and their hold by about 14 ps, so no lead of the top's registers meets both: setup needs at
least three buffers fewer, and hold allows one. Buffers of another threshold voltage in the chain
(SLVT: 1.49 between SS and FF against 1.61 for LVT, the kit's BUFx24 at its smallest load) would win
about 35 ps. The lead stays as t10 set it; the cure is in the slice's packet-input budgets, which
should carry these offsets (about 490 ps at most and -60 ps at least, against 430 and 0), and in its
``in_valid`` path, whose setup in the slow view is 122 ps.

t12: the die's south edge, and the first sign-off runs of the top
-----------------------------------------------------------------

t12 is the top from its floorplan on with no row on the die's south edge and the placement density
of 0.35 in the configuration, on the views of slice run r8 (its synthesis was not redone); its GDS
holds the ECO's slice (r8e), and its sign-off runs read the ECO's views. Placement, the tree and
global routing gave t11's figures to the last digit; detailed routing ended with no violations after
five passes (9,176 after the first) in 39 minutes. The final report's drop analysis found both
supply nets in one piece.

``signoff run signoff/psp_top.toml --only`` every check but ``drc`` and ``mutants`` (PARTIAL), and
``--only drc`` beside it:

.. list-table::
   :header-rows: 1

   * - Check
     - t12
   * - slack
     - setup -27 ps at SS (``out3_ready`` to ``u_slice3/out_ready``, 8 endpoints, 0.11 ns in all);
       ``scan_out[18]`` -111 ps from the slice's ``scan_out[2]``; hold met at every corner
   * - electrical
     - slew over the limit on 13 (FF) to 55 (SS) pins, worst 1.12 ns at ``_5804_/A2``
   * - equiv
     - 59 of 2,770 registers and 4 slice inputs (``key_fill_key[105]``) differ from synthesis
   * - structure
     - ``scan_out[32]`` to ``[35]`` with two drivers; ``apb_paddr[1:0]`` unread (now listed, since the
       interface specification ignores them)
   * - lvs, placement, parasitics, corners, antenna
     - pass

The scan stitching had left each top scan output's tie and port buffer driving a net that kept the
port's name. The repairs after it took that net for the port's own, which moved the inverter behind
``key_fill_key[105]`` onto the end of the APB domain's chain, and the written netlist gave each such
port two drivers. ``scan_stitch.tcl`` now removes the buffer, the tie and their nets; a global
placement of the top from t12's floorplan left no net named after a scan output. t12's netlist is
therefore not the top's deliverable.

The project's own checks on t12 with the slice r8e: scan shift passes on the top's chains with the
slices' chains; the four-state reset passes on the top's gates; the layout rules fail on reserved
tracks (195 shapes of the east die-edge VSS strap on reserved M7 tracks) and trunk layers (98 shapes
of trunk nets below M6), and pass padding, SLVT (20.0%) and the band's utilization (25.0%). Flat
timing (``make flat-timing``) read setup -170.5 ps at the slow corner (the slice's own path) and hold
+7.0 ps (slow) and +2.7 ps (fast); insertion delay 494 to 872 ps and skew 299 ps at the slow corner,
338 to 633 ps and 243 ps at the fast one, against 600 and 100; four drivers only partly annotated
(the scan outputs' second drivers).

t13: the stitching fixed
------------------------

t13 is t12 with the scan stitching that removes the scan outputs' old ties and buffers, from the
floorplan on, on the ECO's views (the flow's timing read them; the top's synthesis, on r8's, was not
redone). The registers' lead came from the ECO's fast view (latest input hold 179 ps, earliest
clock-to-output 274 ps: 227 ps), and hold repair after the tree took 696 buffers. Global routing:
no overflow in 5.3 minutes; repair left setup -103 ps at ``scan_out[18]`` (from the slice's
``scan_out[2]``) and hold -4.9 ps after 223 more hold buffers. Detailed routing: no violations after
seven passes (9,156 after the first), 45 minutes on eight threads, 11.0 GB at most. The flow's final
report read setup -87.2 ps and hold -3.4 ps, with both supply nets in one piece.

``signoff run signoff/psp_top.toml --only`` every check but ``drc`` and ``mutants``, ``--record``.
It printed SIGNOFF FAIL, because the pending file still held rows for checks that now pass; with
those rows removed: equivalence with synthesis, the RTL comparison, gate simulation, structure,
crossings, power, placement, macros, grid, routing, LVS, corners and parasitics pass. Open:

.. list-table::
   :header-rows: 1

   * - Check
     - t13
   * - slack
     - setup -26 ps at SS (``out3_ready`` to ``u_slice3/out_ready``, 10 of 9,086 endpoints, 0.14 ns in
       all); ``scan_out[18]`` -78 ps at SS from the slice's ``scan_out[2]``; hold met
   * - electrical
     - slew over the limit on 11 (FF) to 55 (SS) pins, worst 1.13 ns at ``_5804_/A2``
   * - ir
     - 34.1% on VDD and 11.9% on VSS against 2.0%, worst at ``u_slice2``'s supply pins (238 mV)
   * - levels
     - the slice's whole run is OPEN

The drop is the slices' current, about 120 mW each, reaching their M6 supply pins from the M9 feed
points through the top's M7 straps, 0.16 um wide with one of each supply every 10.75 um, and
their vias; VDD's path is the weaker. The top's grid over the slices is the next change. The own
checks on t13 with the slice r8e: scan shift passes; flat timing reads setup -170.5 ps at the slow
corner (inside the slice), hold +3.0 ps (slow) and +3.3 ps (fast), every driver annotated, insertion
delay 494 to 870 ps and skew 298 ps (slow); the layout rules fail on reserved tracks (195 shapes)
and trunk layers (192 shapes below M6).
