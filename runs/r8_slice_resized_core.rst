r8: slice on the resized core, with the scan_en tree and per-SRAM macro clusters
================================================================================

r8 is the first run of the core sized from r7's placed cell area (299.4 x 198.7 um). Three more
changes went in: the stitcher builds a buffer tree for ``scan_en`` by location (three levels, 24 sinks
a buffer), the tree builder puts at most two SRAMs within 30 um on a macro-tree buffer, and the timing
views are written without the inputs' driving cell.

Placement and tree
------------------

Placement read -26.8 ps at the slow corner (TNS -1.9 ns), against -44 ps in r7. A macro cluster size
of one left the tree builder no macro sink at all, and it crashed::

   [INFO CTS-0019]  Total number of sinks after clustering: 0.
   Command terminated by signal 11

With clusters of two within 30 um, the 16 macro sinks became nine. After the tree, the repair in the
hook met setup and hold with 12,116 hold buffers::

   worst slack max -0.10
   worst slack min 9.35

The register tree's arrivals at the slow corner spread from 266 to 646 ps (mean 502 ps, 12,309 clock
pins), and the SRAMs' from 410 to 529 ps. The latest registers are the hold buffer's input stage and
the slice's input registers. The slice's budget is 350 ps, so the tree misses it by about 150 ps on
the mean.

Global routing
--------------

Global routing needed twelve extra iterations and ended with no overflow, M3 the fullest layer at
38% (45% in r7). With global-route parasitics, setup fell from -27 ps to -188 ps and hold to -152 ps.
Repair at this stage took setup to -88 ps, and then spent 76 minutes on hold, adding only 177
buffers. Its hold buffers on shared nets cost setup again, for example six in series on
``u_hold_buffer.write_lane_reg``, whose fanout tree then reached a 180 ps slew::

   global route report_tns
   tns max -72824.84
   worst slack max -201.61

Detailed routing
----------------

Detailed routing ended with no violations after 52 minutes on eight threads (38.8 GB at its peak).
Fill, extraction and the GDS followed. The stage's own report of the extracted slice read -212 ps
setup (TNS -57.9 ns), against -694 ps in r7.

Sign-off
--------

``signoff run signoff/psp_slice.toml --record`` on r8's database: SIGNOFF OPEN, 24 checks passed,
open on slack, clocks, electrical and IR drop (all in ``signoff/pending``)::

   setup/func/SS : -0.21213 ns, u_hold_buffer.write_lane_reg/QN to u_hold_buffer.stage_data[0][701]_reg/D; 2119 of 26332 endpoints miss
   hold/func/FF : -0.078652 ns, u_realign/entry_data[0][6]_reg/QN to u_realign/entry_data[2][28]_reg/SI; 21 of 26332 endpoints miss
   port_skew/func/SS/core_clk : 0.15279 ns (at most 0.04715); 30 of 2303 port registers over
   slew/func/SS : 186 pins over; worst _16251_/A1 0.4995 ns (at most 0.32)
   port_buffers : 1 ports meet logic with no buffer or pad between: scan_out[2]
   drop/VSS : 1.4439 % (at most 1)
   drop/VDD : 1.2821 % (at most 1)

The worst path of each mode and corner is in ``r8_signoff_worst_paths.txt``. The stitcher connects a
chain's last flop straight to its ``scan_out`` port, after the flow has buffered the ports, and
``scan_out[2]`` kept no buffer; the stitcher is to add one.

.. list-table::
   :header-rows: 1

   * - Figure
     - r7
     - r8
   * - setup, SS (ps)
     - -694
     - -212
   * - endpoints missing setup
     - 4,936
     - 2,119
   * - hold, FF (ps)
     - -294
     - -79
   * - port skew, SS (ps)
     - 91
     - 153
   * - pins over the slew limit, SS
     - 1,367
     - 186
   * - IR drop, VDD and VSS
     - 1.62%, 1.60%
     - 1.28%, 1.44%
   * - trunk-net shapes below M5
     - 484
     - 126
   * - utilization, routed
     - 55.5%
     - 51.4%

The project's own checks on r8: scan shift passes on all eight chains (1,536 and 1,537 flops), the
four-state reset passes on the gates (``in_ready`` rose 257 cycles after the release), and the layout
rules pass but for 126 shapes of trunk nets below M5 (reserved tracks and padding clean, SLVT 13.4%,
utilization 51.4%).

Not done in this run: no ECO on the routed database, so the last setup, hold and slew misses stand.
The slice's timing views come from this database (``make`` stage ``abstract``, one corner a session,
without the inputs' driving cell): the clock pin's insertion is 235 to 510 ps at the slow corner and
159 to 394 ps at the fast one.

.. image:: psp_slice_route_r8.png
   :width: 400
