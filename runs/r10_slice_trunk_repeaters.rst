r10: the slice with repeaters on its clock trunk
================================================

r10 rebuilds the slice from synthesis on the current RTL (the packet queue's change included) with
two changes to r9's tree, both from r9's trials at global route (``r9_slice_clock_tree.rst``): a
repeater every 40 um on the wires of the trunk above the first branch level
(``CLOCK_TREE_REPEAT_UM``), and balancing on the platform's clock wire estimate (51 ohm/um) in place
of M5's resistance (19 ohm/um), which had put the trunk's long wires at a third of what global
routing read. The run was judged at global routing, then routed, and its last misses went to the
ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - r9
     - r10
   * - placement setup, slow (ps), TNS (ns)
     - -39.9, -8.0
     - -27.9, -1.6
   * - tree: repeaters, delay buffers, upsized drivers
     - 0, 148, 64
     - 43, 160, 217
   * - sinks at placement estimates, slow (ps)
     - 295 to 351 (M5 estimate)
     - 359 to 472 (platform estimate)
   * - hold buffers after the tree
     - 7,028
     - 9,294
   * - setup after the tree's repair (ps)
     - +5.7
     - -24.3
   * - global route: setup before repair (ps), TNS (ns)
     - -167.6, -75.9
     - -170.3, -85.8
   * - global route: setup after repair (ps), TNS (ns)
     - -72.0, -18.8
     - -24.3, -1.8
   * - global route: hold endpoints under 5 ps, worst (ps), before hold repair
     - 825, -88.5
     - 388, -14.9
   * - end of the stage: setup (ps), TNS (ns), hold (ps)
     - -72.0, -18.8, -66.6
     - -35.6, -4.2, +3.5
   * - end of the stage: setup skew in the flow's report (ps)
     - 200.1
     - 163.7
   * - overflow
     - 0
     - 0

The tree stage reads the new tree as later and wider than r9's, because its estimate is now the
pessimistic one, and hold repair there took more buffers. Global routing tells the other way: with
the trunk's wires repeated, the hold misses that r9's long wires made between neighbouring gate
copies are gone (the worst is now -14.9 ps on a scan link in the realigner, against -88.5 ps), and
setup repair ends at -24 ps on the miss tracker's key store (r9: -72 ps). Hold repair at the stage
took 355 buffers and left hold met (+3.5 ps); the stage ended at -35.6 ps of setup, TNS -4.2 ns.

Detailed routing and the ECO
----------------------------

The detailed route of r10's global route ended with no violations in 38 minutes (8 threads, 17.7 GB).
Sign-off in part on the routed database (``signoff run signoff/psp_slice.toml -D variant=base --only
slack,clocks,electrical,power,ir,layout,routing``) read setup -36.5 ps at SS on 236 of 27,340
endpoints (2.96 ns in all), hold -6.6 ps at FF on 26 endpoints, slew over the limit on 41 (TT) to 85
(SS) pins and three scan ports with no buffer. Power and IR drop ran for the first time since r8e, since
r10's netlist carries the packet queue's change: 99.0 mW at TT on the bench's workload, and a drop of
0.72% on VDD and 0.76% on VSS against 1.0% (r8e with one-track straps: 1.28% and 1.57%). The
three-track M6 straps are the change.

::

   ir drop/VDD pass 0.71729 % (at most 1), 5.02 mV at wire23369 (75.978, 144.99)
   ir drop/VSS pass 0.75986 % (at most 1), 5.32 mV at clock_branch_1_11 (66.582, 114.48)
   port_skew/func/SS/core_clk fail 0.060578 ns (at most 0.04715), u_hdr_check.cfg_version_mask[3]_reg/CLK
      at 0.3854, mean 0.3249; 129 of 2299 port registers over

The routed tree (``scripts/clock_report.sh``) reaches the registers at 318 to 421 ps at SS, skew 103
ps, with the 5th to 95th percentile at 329 to 386 ps. At FF it is 211 to 296 ps, skew 85 ps. r9 was
294 to 435 ps (141 ps), so the repeaters took 38 ps of spread out, but the tree still misses 350 and
50 ps. The late end is the miss tracker's key store (691 registers over 372 ps), the key fill
registers under the north pins (256) and the key cache's engine key (173), all under the trunk's
longest branches to the north-east and north-west of the root.

The ECO (``flow/scripts/eco.tcl``) then read the routed database with its extracted parasitics:

- repair_design found 78 slew violations and inserted 42 buffers; setup repair resized 43 cells and
  swapped pins on 22, to +0.1 ps by its own count; hold repair inserted 740 buffers to a 10 ps margin;
- the resizer judges its new buffers by wire-load models, so 8 nets were still over the slew limit,
  each of which got a buffer halfway between its driver and its loads;
- scan_in[0] and scan_in[7] met their first flops with no buffer (setup repair after the tree removes
  port buffers where it gains by it), and got one at the port; scan_out[3] got one beside its flop;
- 32 guides of 5 trunk nets ran on M3 and M4 for up to 10 um, although the clock layers are M5 and M6
  in global routing (a plain global route of r10's tree stage gave such runs as well), and the
  detailed router had followed them. They were moved to M5 or M6 with a via stack at each end.

Every net was then routed again along its guides, with no violations (30 minutes). The flow's
final report of the ECO reads setup -23.6 ps on 132 endpoints (TNS -1.24 ns), hold -3.7 ps on 2
endpoints and slew over the limit on 45 pins, most of them inputs in ``u_desc_build`` at 340 to 350
ps, on nets that the ECO buffered by wire-load models.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 routed
     - r10 after the ECO
   * - setup, SS (ps), endpoints
     - -36.5, 236 (sign-off)
     - -23.6, 132 (flow)
   * - hold (ps)
     - -6.6 FF (sign-off)
     - -3.7 (flow)
   * - slew, pins over at SS
     - 85 (sign-off)
     - 45 (flow)
   * - scan ports without a buffer
     - 3
     - 0 (by construction; sign-off in the release run)
   * - trunk wire below M5 (``scripts/layout_rules.sh``)
     - 310 segments, 312 um on 159 nets, longest 9 um
     - 291 segments, 219 um on 167 nets, longest 4 um
   * - SLVT share, utilization
     - 14.6%, 47.98%
     - 14.5%, 48.08%

The trunk wire left below M5 is now the router's last few microns from a level-1 branch net to a gate
copy or leaf buffer, beyond the 0.5 um landing window; the router has no per-net layer range, so the
guides alone do not stop it. The whole sign-off run of the ECO database is the release run's
(``runs/release_1.0.rst``).

.. image:: psp_slice_route_r10.png
   :width: 600

The slice after the ECO without fill: units in colour (green ``u_realign``, yellow ``u_desc_build``,
cyan ``u_pkt_queue``, magenta ``u_miss_tracker``, red ``u_key_cache``, dark green ``u_hdr_extract``,
dark magenta ``u_hold_buffer``), the SRAM columns, and the clock nets' wires.
