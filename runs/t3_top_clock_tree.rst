t3: top placed on the slice's clock-tree view, first tree
=========================================================

t3 places the top on the timing view of slice run r7 written after the slice's tree
(``ABSTRACT_SOURCE = 4_cts``, one corner a session), with the top's own four chains stitched per clock
domain (three of 813 flops on ``core_clk``, one of 326 on ``apb_pclk``).

The view gives the slice's clock pin an insertion delay of 338 to 467 ps at the slow corner and 241 to
253 ps (earliest) at the fast one. An earlier view, written from the placed slice before its tree,
gave 2.1 to 6.4 ns; the tree builder then chained 2,068 delay buffers into the band, and the stage's
legalization failed on 313 cells (DPL-0036). With the tree's view it took 159 delay buffers.

Placement met timing with ideal clocks (WNS +2.2 ps, TNS 0). After the tree, with every unit of the
top gated, the hook's repair ran out of buffers::

   worst slack max -305.45
   worst slack min -115.94
   [INFO RSZ-0046] Found 4998 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8314 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The last endpoints were chain links (``u_counters/slice_count[9][8]_reg/SI``, -35 ps): chains pass
between gated and ungated registers, whose branches the builder balances coarsely. As in the slice
(run r5), the top keeps clock gates only where their registers lie together, on the event counters.
