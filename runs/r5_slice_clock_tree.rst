r5: slice clock tree with the lookup side ungated
==================================================

r5 takes the clock gates off the key cache, the miss tracker and the packet queue (run r4) and builds the
tree with the builder's macro tree for the SRAMs and clock gates.

Synthesis gave 66,422 cells, against 55,863 with every unit gated: the ungated registers take an enable
multiplexer each. Placed slack stayed within the stage's aim. The post-tree hook read the constraints
again without a crash and repaired setup and hold at both corners together:

.. list-table::
   :header-rows: 1

   * - Figure
     - after placement
     - after the tree, before repair
     - after repair
   * - setup WNS (ps)
     - -44
     - -75
     - +0.3
   * - setup TNS (ns)
     - -2.6
     - 
     - 0
   * - hold WNS (ps)
     - 
     - -136
     - -46
   * - cell area (um2, SRAMs included)
     - 26,356
     - 
     - 27,808

Hold repair found 7,090 endpoints and inserted 8,790 buffers, and still left misses::

   [INFO RSZ-0046] Found 7090 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8790 hold buffers.

The worst hold paths end on the hold buffer's staging registers, which one clock gate per lane serves.
At the fast corner their clock came through the gate at 452 ps, against 272 ps for the registers that
feed them; one leaf buffer of the gated branch took 160 ps::

   190.9 ^ clkbuf_leaf_6_core_clk/Y (BUFx24_ASAP7_75t_L)
   233.8 ^ _8994_/GCLK (ICGx1_ASAP7_75t_R)
   284.9 ^ clkbuf_2_3_0__4417_/Y (BUFx24_ASAP7_75t_L)
   444.7 ^ clkbuf_leaf_12__4417_/Y (BUFx24_ASAP7_75t_L)
   452.2 ^ u_hold_buffer.stage_data[0][224]_reg/CLK (SDFHx1_ASAP7_75t_L)

The gated registers of the hold buffer, the realigner and the descriptor builder spread over 110 to
175 um each, and the builder's branch below each gate is built apart from the register tree. Only the
header extractor's gates serve registers within 32 um of each other; the next run gates that unit only.

Global routing was stopped in its tenth extra iteration. Its largest net had 12,314 pins::

   [INFO GRT-0002] Maximum degree: 12314

That is ``scan_en``, wired to every scan flop by the stitcher and never buffered, because the constraints
held it at 0 by case analysis in the flow as well as at sign-off. The flow now leaves ``scan_en`` free,
so that repair gives it a buffer tree and repairs hold on the shift paths; sign-off's modes still hold
it by case analysis.
