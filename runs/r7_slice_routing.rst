r7: slice through the tree and global routing
==============================================

r7 is r6 placed again, with ``scan_en`` free in the flow but without setup checks, and the header
extractor's gates only. The constraints that the flow's placement read still held ``scan_en`` free with
its setup checks, because the flow reads the copy that synthesis makes of the constraints and synthesis
was not run again; the hook after the tree read the new file. The stage runner now counts the
constraints as an input of synthesis.

Tree
----

The register tree took 12,096 sinks and the macro tree 16, balanced with 26 delay buffers. Repair at
both corners after the tree left setup 61 ps short and met hold with 9,019 buffers::

   worst slack max -61.17
   worst slack min 9.74
   [INFO RSZ-0032] Inserted 9019 hold buffers.

``scan_en`` came out of placement as a chain of BUFx16f cells, each driving about 20 flops, which repair
built for slew. The chain is several nanoseconds long and fails the shift mode's budget; a buffer tree
built by location in the stitcher replaces it in the next run.

Global routing
--------------

Global routing needed twelve extra iterations and then ended with no overflow, M3 the fullest layer::

   M2             1000289        351899           35.18%             0 /  0 /  0
   M3             1323902        592884           44.78%             0 /  0 /  0
   Total          5278345       1634730           30.97%             0 /  0 /  0

With parasitics from the global routes, setup fell from -61 ps to -618 ps, and repair at that stage
reached -355 ps after 1,264 iterations; hold then started at -364 ps on a tag SRAM's address. A session
of its own on the same database, without repair, read -917 ps setup and -250 ps hold. The worst paths
have single wire delays of 120 to 350 ps, on nets whose routes are about three times their half
perimeter, for example::

   u_realign/net16295   7 pins   half perimeter 124 um   guides 361 um
   clknet_6_48__leaf    12 pins  half perimeter 106 um   guides 469 um (M5 and M6)

The extra iterations removed overflow by detours. The slice's cells grew from 55,863 (r3) to 66,422
at synthesis when the clock gates came off, and the tree and its hold buffers added 9,000 more, in the
core that was sized for the first count. The repair at global route was stopped, and the run goes on
to detailed routing without it, to reach a first routed database and GDS; the slack of this run is
not expected to close.

Detailed routing and sign-off
-----------------------------

Detailed routing ended with no violations after its fifth pass (27,279 after the first), in about 55
minutes on eight threads and 35 GB. Fill, extraction and the GDS followed. The stage's own report of
the extracted slice read -694 ps setup (TNS -1,104 ns).

The first whole ``signoff run`` on this database failed only where the pending list still named checks
that now pass (antenna, crossings, equivalence, placement, LVS as far as the kit allows, and others),
and was open on these::

   fail setup/func/SS: -0.69426 ns (at least 0), u_key_cache/u_tag1/u_macro/rd_out[20] to u_miss_tracker/entry_key[1][17]_reg/D; 4936 of 26332 endpoints miss
   fail hold/func/FF: -0.29431 ns (at least 0), u_key_cache/scrub_index[6]_reg/QN to u_key_cache/u_tag0/u_macro/addr_in[6]; 1421 of 26332 endpoints miss
   fail port_skew/func/SS/core_clk: 0.09101 ns (at most 0.04715), u_realign/buffer_count[1]_reg/CLK at 0.4307, mean 0.3397
   fail slew/func/TT: 346.86 ps (at most 60), u_hdr_extract/stage_bytes[95]_reg/CLK; 29 of 12293 pins over
   fail drop/VDD: 1.6239 % (at most 1), 11.4 mV at clkbuf_6_48__f_core_clk_regs (230.418, 108.81)
   fail driver/func: core_clk: no set_driving_cell for both edges, min and max
   fail constant_output: 53 constant outputs not listed under [[allow]]

The last two are settled in the configuration: the slice's constraints drive the clock port again, and
the 53 outputs are the descriptor's reserved bits, zero by the interface specification, now listed
under ``[[allow]]``. Scan shift passed on all eight chains of the routed netlist and the four-state reset
on its gates; the layout rules found 484 shapes of trunk nets below M5, utilization 55.5% and SLVT 14.3%.

The second whole run, with those settled and the pending list brought up to date, ended::

   SIGNOFF OPEN psp_slice (not signed off): 24 passed; open: ir, slack, clocks, electrical

with setup -700 ps at the slow corner (5,021 of 26,332 endpoints) and hold -296 ps at the fast one
(1,422 endpoints); ``r7_signoff_worst_paths.txt`` has the worst path of each mode and corner. The
worst setup path starts at a tag SRAM whose clock arrives at 695 ps, 279 ps of it on one wire of the
macro tree's delay chain, against about 380 ps at the registers.
