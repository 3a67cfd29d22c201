r8f: a second ECO round on r8's routed database (not kept)
==========================================================

r8f repeated the ECO on r8's routed database with four changes to ``eco.tcl``, aimed at r8e's misses:
the nets that the resizer adds or changes were estimated from their placement (r8e saw them through
the wire-load model), a clock net whose far loads saw too much slew got a buffer amid its loads, the
scan outputs' buffers stood beside their flops, and the rails at the edge of an SRAM's grid halo got
the via stacks that the grid left out (see the record of the top's IR drop, t13). Its result was
worse than r8e's, so the slice's sign-off database stays r8e, and the ECO scripts stay those of r8e.

Parasitics
----------

- Estimating every net from placement before reading the SPEF stopped the first inserted buffer with
  EST-0104 (inconsistent parasitics state). Setting the estimator's source to placement after the
  SPEF was read kept the SPEF on every untouched net and gave placement estimates to new ones.
- With the router's incremental mode open, as in r8e, that source stopped ``repair_timing`` with
  GRT-0703 (no segment of the routing reaches the pin position). So r8f took every net's wires off
  after the repairs and routed the whole slice globally again.

Repairs
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Setup (ps)
     - Hold (ps)
   * - before
     -
     - -212.1
     - -78.7
   * - clock nets
     - ``clknet_6_14__leaf_core_clk_regs`` (8 loads at up to 443 ps) and ``clknet_6_10__leaf_core_clk_regs`` (313 ps) buffered amid their loads
     -
     -
   * - slew and capacitance, 20% margin
     - 179 buffers in 275 nets, 64 cells resized
     - -168.5
     - -28.3
   * - setup, 10 ps margin
     - 261 cells resized (141 to a faster threshold voltage), 41 buffers, 14 cloned, 26 pin swaps
     - -19.7
     - -28.3
   * - hold, 10 ps margin
     - 503 hold buffers
     - -19.7
     - +10.0

Two rails lacked their vias; each got the stack of its strap's nearest crossing, one of them at the
slice's worst VSS place.

Routing and result
------------------

The new global route had no overflow (8 minutes, 1,155,839 um), and detailed routing ended with no
violation after 72 minutes on eight threads (37.6 GB at most), at 979,179 um of wire against r8e's
936,408 um. The flow's final report read setup -250.9 ps and TNS -159.4 ns, against r8e's -170.5 ps
and -41.8 ns. The worst path runs from ``fill_spi[18]_reg`` to ``u_miss_tracker/entry_key[0][250]_reg``
through wires of 53 to 99 ps, one of them at 373 ps of slew behind an OR3x1: with a new global route
every net had new wires, so the repairs, made on r8's extracted wires, no longer held.

Next
----

Keep r8's guides: route only the changed nets globally in the router's incremental mode, and give
placement estimates only to hold repair, whose buffers on long wires were r8e's setup loss. Fix the
grid's halo in the floorplan (``pdn_slice.tcl`` now has an SRAM halo of half the rows' halo) rather
than by copying vias in an ECO.
