r8e: the slice's ECO on r8's routed database
============================================

r8e is the ECO stage (``flow/scripts/eco.tcl`` and ``eco_route.tcl``, ``make slice-eco``) on slice run
r8's routed database, written as the flow variant ``eco``. Its timing views are the ones the top's
sign-off reads.

Repairs
-------

The repairs read r8's own extracted parasitics, one SPEF read for each corner; before any change the
session read what sign-off read on r8 (setup -212.1 ps, hold -78.7 ps).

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
   * - scan outputs
     - a buffer between ``scan_out[2]`` and its chain's last flop
     -
     -
   * - slew and capacitance
     - 88 buffers in 156 nets, 27 cells resized
     - -209.4
     - -78.7
   * - setup
     - 365 cells resized (235 to a faster threshold voltage), 18 cloned, 61 pin swaps
     - -27.5
     - -78.7
   * - hold, 10 ps margin
     - 412 hold buffers
     - -27.5
     - +10.0

The new and resized cells were legalized with the rules' padding and every other cell locked, and
the 1,644 nets whose pins changed lost their wires.

Routing
-------

Routing only those nets twice failed. Beside the top's detailed router, the router grew to 37 GB and
the machine stopped it. Alone, it stopped in its third pass on a pin of a net that the ECO had not
touched (``u_desc_build/out_desc[20]_reg/SI``, DRT-1231, no access point). ``eco_route.tcl`` now
takes every signal net's wires off and routes them again along their guides: no violations after 23
passes (27,883 after the first, one from the eighth to the 22nd), 49 minutes on eight threads, 37 GB
at most.

Result
------

The flow's final report on the ECO's database read setup -170.5 ps (TNS -41.8 ns) and hold +1.3 ps.
The worst path runs from ``beat_valid_reg`` through five of the ECO's hold buffers, two of them
driving long wires (99 and 107 ps, at 166 ps of slew), to ``u_hold_buffer.stage_data[0][701]_reg``.
The repairs saw each new net through the wire-load model (EST-0027: no estimated parasitics), so
they took the hold buffers' wires for short; the next ECO round should estimate new nets from their
placement.

Sign-off
--------

``signoff run signoff/psp_slice.toml -j 4 --record`` on r8e (configuration of the commit that records
it): SIGNOFF OPEN, 24 checks passed, open on slack, clocks, electrical and IR drop, as in r8.

.. list-table::
   :header-rows: 1

   * - Figure
     - r8
     - r8e
   * - setup, SS
     - -212 ps, 2,119 endpoints, 62.6 ns in all
     - -170 ps, 1,292 endpoints, 42.2 ns in all
   * - hold
     - -79 ps at FF, 21 endpoints
     - +4.7 ps at FF
   * - ``scan_out[2]`` output setup
     - +34 ps at SS
     - -120 ps at SS, -10 ps at TT
   * - slew over the limit
     - 60 to 186 pins, worst 0.50 ns
     - 75 to 83 pins, worst 0.48 ns
   * - port registers over 47 ps from the mean, SS
     - 30 of 2,303, worst 153 ps
     - 50 of 2,303, worst 152 ps
   * - static drop, VSS and VDD
     - 1.44% and 1.28%
     - 1.57% and 1.28%

The new buffer of ``scan_out[2]`` stands at the port, far from its flop, which now drives the long
wire at 484 ps of slew; ``eco.tcl`` now places such a buffer beside the flop (not yet run). The
slew misses left are mostly the inputs of the register tree's leaf buffers 28 to 35, whose net the
slew repair leaves to the clock tree. Worst paths: ``r8e_signoff_worst_paths.txt``.
