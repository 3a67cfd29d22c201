Release 1.0
===========

Release 1.0 is the commit tagged ``release-1.0``. Its design figures come from one ``make signoff`` run
from a clean checkout and ``make handoff`` on its result. The checkout's build folder was the
content-keyed one of the earlier runs, so every stage whose inputs had not changed was taken as built:
the slice r10 with its ECO (``r10_slice_trunk_repeaters.rst``). The top was built from synthesis in the
run (t16, ``t16_top_release_build.rst``).

What ran
--------

``make signoff THREADS=8`` on a clean checkout of commit cd0efcb, from 07:28 to 11:13 UTC. It ended
with status 2, since own checks failed (below). The slice's stages were up to date. Its timing views
were written from the ECO's database, one corner a session, and its whole sign-off run went beside the
top's flow. Before the top's sign-off run started, the checkout was brought to commit d6ca6ab, which
changed only ``signoff/pending`` (the top's outline row dropped), ``runs/`` and the documents.
``make handoff`` then ran on the same build.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict of ``make signoff``
     - Passed
     - Failed
     - Open (on the pending list)
   * - ``psp_slice`` (r10 after its ECO)
     - SIGNOFF FAIL
     - 25
     - record
     - slack, clocks, electrical
   * - ``psp_top`` (t16)
     - SIGNOFF FAIL
     - 25
     - slack, record
     - ir, electrical, levels

Both failures are of the project's records, not of the design. ``record`` compares the run's main
figures with ``runs/signoff.csv``, which still held those of r8e and t14. The top's ``slack`` check
passed every item (setup +9.3 ps, hold +4.2 ps), and failed only because ``signoff/pending`` still had
a row for it. Both were then renewed (``signoff run ... --only ... --record`` on each level, and the
row dropped), and ``signoff run --release`` ran on each level against the renewed record.

::

   SIGNOFF FAIL psp_slice (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; ...
   SIGNOFF FAIL psp_top (not signed off): 25 passed; failed: slack, record; open: ir, electrical, levels; ...
   fail pending/*: nothing fails under the pending row psp_top:slack: remove the row

``signoff run --release`` cannot pass while a row is pending. Its verdicts:

::

   SIGNOFF FAIL psp_slice (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL psp_top (not signed off): 27 passed; failed: ir, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

``record`` passes on both against the renewed figures, and the top's ``slack`` passes. What fails is
what the pending list holds, and nothing else.

What passed
-----------

On both levels: lock, design, bench, coverage, mutants, gate simulation of the synthesised and final
netlists, size, equivalence, RTL against the netlist, structure, crossings, placement, macros, grid,
routing, power, DRC, LVS, corners, parasitics, SDC, constraints, exceptions and the outline goals. At
the top sign-off ran the DRC deck on 564 of the die's 2,816 windows, as it draws them. The
slice's IR drop (0.717% on VDD, 0.771% on VSS against 1.0%) and the top's slack and clocks pass. The
hand-off views of both levels were written and each read back (``handoff_check: psp_slice: PASS``,
``psp_top: PASS``), with a checksum list of 26 files.

What stays open
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (run)
     - Cause
   * - slice setup
     - -23.6 ps on 130 endpoints (r10 after its ECO)
     - the one-cycle allocation loop from a tag SRAM's read through the compare into the miss tracker
   * - slice hold
     - -4.3 ps on one scan link at FF
     - a staging-register scan link between gate copies
   * - slice slew
     - 38 to 45 pins, worst 0.378 ns
     - nets that the ECO buffered by wire-load models
   * - slice port skew
     - 60.0 ps against 47.15 ps, 129 of 2,299 registers
     - the slice's tree, 318 to 421 ps and 104 ps of skew at SS
   * - top slew
     - 28 pins at SS, worst 0.419 ns; ``scan_out[34]`` without a buffer
     - the top has no ECO stage
   * - top IR drop
     - 4.22% (VDD), 2.64% (VSS) by sign-off
     - ``tool:`` row, each slice's current lumped at the middle of its supply pins; the project's check, with the current at the top's vias onto those pins, reads 0.889% and 1.018%
   * - levels
     - the slice's whole run is not a pass
     - the slice's open items
   * - trunk layers
     - slice 291 segments (219 um), top 68 segments (151 um)
     - the detailed router's last microns to slice gate copies; the top's global route on M4 and M5
   * - flat insertion delay and skew
     - 492 to 719 ps, skew 153 ps (SS); 339 to 490 ps, 103 ps (FF)
     - the slice's tree and the top's register lead

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``layout-slice``
     - FAIL
     - reserved tracks 0, trunk 291 segments below M5 (219 um), padding 0, SLVT 14.52%, utilization 48.08%
   * - ``layout-top``
     - FAIL
     - reserved tracks 0, trunk 68 segments below M6 (151 um), padding 0, SLVT 19.20%, band 36.15%
   * - ``clock-slice``
     - FAIL
     - 318 to 421 ps, skew 104 ps (SS); 212 to 296 ps, 83 ps (FF), against 350 and 50 ps
   * - ``scan-slice``, ``scan-top``
     - PASS
     - every chain of both levels shifts
   * - ``reset-x`` on RTL and gates, both levels
     - PASS
     - no control output unknown 400 and 428 core cycles after the release of reset (gates)
   * - ``flat-timing``
     - FAIL
     - setup -23.6 ps (SS, inside a slice), hold -4.3 ps (FF, inside a slice) and -3.2 ps (SS, ``scan_in[34]``); insertion 492 to 719 ps, skew 153 ps (SS)
   * - ``ir-top``
     - PASS
     - 0.889% (VDD), 1.018% (VSS) against 2.0%
   * - ``check-cases``
     - PASS
     - each own check fails on its bad input; the utilization case fails as unmeasured, not on a figure


Not run
-------

A whole ``signoff run`` without ``--release`` after the record was renewed was not made; the
``--release`` runs judged the record instead. No ECO stage was run at the top.
