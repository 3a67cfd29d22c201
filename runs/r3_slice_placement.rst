r3: slice placement with the reset budget and the length fix
============================================================

r3 takes the RTL fix of the head packet's length check (found by the top bench's ``test=mixed``) and the
new reset budget, under which the top keeps 300 ps of the period and the slice 615 ps. Synthesis gave
about 55,900 cells, 12,290 of them scan flops, and 179 clock gates. The placed slice has 65,393
instances and 8,789 um2 of cells, at 48.8% utilization of a 284.7 x 190.1 um core.

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
     - r3
   * - WNS (ps)
     - -54
     - -74
   * - TNS (ns)
     - -25.2
     - -1.8
   * - failing endpoints
     - 300, all from ``rst_n``
     - 158

The reset budget took TNS from -25 ns to -1.8 ns, but the worst path moved into the hold buffer's read
side, where one register selects the lane for 512 bits of the realigner's entry::

   -74.2  u_hold_buffer.last_read_lane_reg/QN -> u_realign/entry_data[2][400]_reg/D
   -21.8  u_realign/_17959_/QN                -> u_desc_build/skid_desc[303]_reg/D
   -18.9  rst_n                               -> u_desc_build/out_desc[108]_reg/D
   worst slack max -74.20
   tns max -1847.12

These figures are from placement, before any timing repair; the flow repairs timing only after the
clock tree. The lane select wants a copy of its register per 128-bit column, placed in channels A and B,
and the reset wants a tree built by the flow rather than by the placer's buffering. Both are the next
changes; the placed slack is still outside the 47 ps aimed at for this stage.

The clock-tree stage was tried on this database twice. Both times the tree was built (167 delay
buffers, 27,180 um2 of cells after it) and the stage then stopped with a crash in OpenSTA while the
post-tree hook read the constraints again::

   source /work/main/flow/scripts/post_cts.tcl
   Signal 11 received
    3# sta::Sta::delaysInvalidFromFanin(sta::Vertex*) in /usr/local/bin/openroad.bin
    4# sta::Sta::delaysInvalidFromFanin(sta::Port const*) in /usr/local/bin/openroad.bin

Unsetting the port delays first stopped the same crash in a session on the placed database, but not
after the tree. The hook's way of reading the constraints again after the tree is still open, and no
post-tree slack exists yet.
