t4: top tree with the counters gated, and a global route that did not converge
=============================================================================

t4 is t3 with clock gates on the event counters only. Its placement read -114 ps (TNS -0.5 ns)
against +2.2 ps in t3, with the worst paths from a slice's output register to its packet output port.
The tree took 156 delay buffers to bring the
top's registers to the slices' insertion delay, and hold repair again stopped at its buffer limit,
this time on the packet output ports and chain links::

   worst slack max -271.00
   worst slack min -101.35
   [INFO RSZ-0046] Found 4125 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8602 hold buffers.
   [WARNING FLW-0913] Hold repair stopped: RSZ-0060

Of the endpoints that repair worked on, most were chain links of the counters and the ``out*_data``
and ``out*_desc`` ports, which a slice's output register drives with nothing at the top between. The
ports count from the mean arrival of the top's own registers, and those sit behind the delay buffers,
so at the fast corner the slice's data can change before that arrival.

After the tree the band held 25,543 cells and taps (3,500 um2) and the two SRAMs, 45.5% of the
297.7 x 32.4 um band by the plan's definition, SLVT 15.5% (``scripts/layout_rules.sh`` on
``4_cts.odb``). Global routing, first with 30 extra iterations and then with 8 and congestion allowed,
did not converge; the second ended with overflow on every layer, most on M3::

   M2              624955        198853           31.82%             9 /  2 / 10090
   M3              781643        409702           52.42%             2 /  6 / 254173
   M4              595399        148509           24.94%            10 /  1 / 10606
   Total          3262842        885660           27.14%            33 / 17 / 300704
   [ERROR GRT-0116] Global routing finished with congestion.

Over the slices only M7 is free, so the band's 32 um height carries all the top's vertical wiring on
M3 and M5 between its 25,000 cells, which the hold buffers roughly tripled. The top is not routed in
this pass. What it needs is first fewer hold buffers (the port references and the balance between the
top's registers and the slices' at the fast corner) and then a taller band.

.. image:: psp_top_cts_t4.png
   :width: 300

*The top after its tree (t4): the four slices, the band with the two SRAMs between them, and the
band's cells bunched in clusters of hold buffers.*
