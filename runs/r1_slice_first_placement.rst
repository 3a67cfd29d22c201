r1: first placement of the full slice
=====================================

The first full-size slice RTL (``TRACKER_DEPTH`` 4) went through synthesis, floorplan and placement on
four threads, then through a global route of its own for the congestion map (``scripts/congestion.tcl``
with the manufacturability rules and the layer adjustment of 0.25).

Synthesis gave 50,938 cells, with 11,314 flops swapped for scan flops and 178 clock gates. The placed
slice has 61,399 instances (taps included) and 8,172 um2 of cells, and utilization by the plan's
definition is 52.3% over a 271.7 x 181.4 um core.

Timing at the slow corner missed by 227 ps, all of it on paths from input ports::

   -227.2  key_fill_spi[21]  -> u_pkt_queue/pin_match_last[54]_reg/D
   -201.5  out_ready         -> u_hold_buffer.readable_reg/D
   -183.5  out_ready         -> u_desc_build/out_desc[311]_reg/D
   worst slack max -227.22
   tns max -183164.80

Register-to-register paths met with 46 ps to spare. The broadcast from the top came in with a 500 ps
budget and went through the fill hash into the queue's pin compare, and ``out_ready`` reached through
about 680 ps of the pipeline's advance logic to more than a thousand flops. Both were fixed in the RTL
for r2: the broadcast is registered at the pins, and an output skid buffer lets the pipeline advance on a
registered ready, so ``out_ready`` only selects the output register's load.

The global route had no overflow. M6, the only layer that crosses the SRAM columns, was at 31% overall::

   Layer   Resource   Demand   Usage (%)   Overflow
   M5      1046877    223344   21.33%      0
   M6       691998    215567   31.15%      0
   Total   4664988   1252030   26.84%      0

The M6 map (``psp_slice_congestion_m6_r1.png``) is densest over the key bank 1 column, which the read
data, the key read from channel K and the control all cross, as the plan's count of 830 bits there
foresaw. About 860 nets crossed that column against about 1,950 free M6 tracks.

A clock-tree stage was also tried on this database and stopped by hand: its timing repair ran on port
budgets that did not follow the tree (WNS stuck at -459 ps on ``scan_out[7]``), because the flow had no
hook to read the constraints again after the tree. r2 adds that hook (``flow/scripts/post_cts.tcl``).
