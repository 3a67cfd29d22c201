r4: slice placement with copies of the lane select, and the first clock trees
==============================================================================

r4 gives the hold buffer's lane select one register for each 128-bit column (synthesis keeps registers
named ``*_dup`` apart), reads the constraints again after the tree without crashing, and builds the
slice's clock tree for the first time.

Placement
---------

The worst placed path of r3 went from the single lane-select register to 512 multiplexers. With a copy
beside each column, placed slack at the slow corner came within the 47 ps aimed at for this stage::

   detailed place report_worst_slack
   worst slack max -9.87
   tns max -18.22

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - r4
   * - WNS (ps)
     - -74
     - -10
   * - TNS (ns)
     - -1.8
     - -0.02
   * - worst path
     - ``last_read_lane`` to ``u_realign``
     - chain end ``beat_data[39]_reg`` to ``scan_out[0]``

Reading the constraints after the tree
--------------------------------------

The hook that reads the constraints again after the tree crashed OpenSTA in r3. Sourcing the constraints
a line at a time on the tree-built database showed the crash in ``set_load 3 [get_ports *]``: after the
power grid, the supply ports ``VDD`` and ``VSS`` are ports too, and setting a load on them ends in
``Sta::delaysInvalidFromFanin``::

   EXP> set_load 3 [get_ports *]
   Signal 11 received

Both levels' constraints now set the load on inputs and outputs only, and the slice's clock port has no
driving cell, since the top's tree drives it and a timing view would count the cell into every arc.

Clock tree trials
-----------------

The stage's first run (SRAM clock pins held off the tree and joined after it to the nearest register
leaf) stopped in hold repair after 13,479 buffers (RSZ-0060) with skew of 559 ps. Three trials on the
r4 placement, each from the same database in a session of its own, measured the latency of every
register and SRAM clock pin at the slow corner after the constraints were read again:

.. list-table::
   :header-rows: 1

   * - Trial
     - registers p5 / p50 / p95 / max (ps)
     - SRAM clock pins (ps)
     - hold WNS (ps)
     - setup WNS (ps)
   * - SRAMs joined to register leaves
     - 371 / 393 / 425 / 534
     - 429 to 985
     - -643
     - -640
   * - the same with ``-balance_levels``
     - no change
     - no change
     - -643
     - -640
   * - the tree builder's macro tree
     - 377 / 408 / 443 / 470
     - 384 to 455
     - -97
     - -335

Joining the SRAMs to a register leaf loaded small leaf buffers with long wires and put the SRAMs up to
590 ps after the registers' median. The builder's own macro tree, whose root it delays to the registers'
latency, keeps them among the registers, so it stands, and the plan says so.

The setup misses of the third trial were clock-gate enables::

   u_miss_tracker/_7202_/ENA (ICGx1_ASAP7_75t_R) 1027.07 1361.67 -334.60 (VIOLATED)
   u_pkt_queue/_22449_/ENA (ICGx1_ASAP7_75t_R)   1105.01 1228.44 -123.42 (VIOLATED)
   u_key_cache/_3192_/ENA (ICGx1_ASAP7_75t_R)     985.36 1024.81  -39.45 (VIOLATED)

The enable of ``_7202_`` starts at a tag SRAM (clock at 460 ps, 240 ps to its output), passes the tag
compare and the miss tracker's entry logic, and meets a gate whose clock arrives at 220 ps, ahead of its
registers by the tree below it. 176 gates served 10,210 of 12,265 flops, 133 of them in the packet queue
with 14 flops or so each. The lookup side (key cache, miss tracker, packet queue) now keeps plain
enables, and synthesis gates only the packet path; r5 takes that change.
