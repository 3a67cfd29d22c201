r10: the slice with repeaters on its clock trunk, judged at global route
=======================================================================

r10 rebuilds the slice from synthesis on the current RTL (the packet queue's change included) with
two changes to r9's tree, both from r9's trials at global route (``r9_slice_clock_tree.rst``): a
repeater every 40 um on the wires of the trunk above the first branch level
(``CLOCK_TREE_REPEAT_UM``), and balancing on the platform's clock wire estimate (51 ohm/um) in place
of M5's resistance (19 ohm/um), which had put the trunk's long wires at a third of what global
routing read. The run was taken through global routing and stopped there: the session's time did
not allow detailed routing.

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

Not done: detailed routing, extraction and sign-off of r10, and the routed clock measurement
(``scripts/clock_report.sh``), which decide whether the tree meets 350 and 50 ps.
