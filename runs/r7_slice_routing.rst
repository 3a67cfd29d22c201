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
