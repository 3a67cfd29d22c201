t14: the top's grid, scan_mode's net and slew margins
=====================================================

t14 is the top built again from synthesis on the slice's r8e views, as t13 was, with the fixes that
t13's sign-off run and IR analysis called for (see the record of the top's IR drop, t13).

Changes
-------

- Grid (``pdn_top.tcl``): the round-key SRAMs' grid halo is 0.54 um, half the rows' halo, so that
  the first row beside an SRAM has the core grid's vias on its rails; one more VDD strap on M8 beside
  the north edge and on M9 beside the east edge; the east die-edge margin's M7 pair stands one
  reserved-track period further in, where its VSS strap is kept and no repair strap is needed.
- Constraints: the flow leaves ``scan_mode`` free in the functional mode, as it does ``scan_en``, with
  its setup paths false in the flow only (it changes only between tests), so that repair buffers its
  net. Held at 0 by case analysis, its port drove its loads at up to 1.13 ns of slew (t13).
  Sign-off's modes hold both by case analysis, as before.
- Repair of slew and capacitance overfixes by 20% (``SLEW_MARGIN``, ``CAP_MARGIN``).

A trial with smaller leaf clusters in the clock tree (12 sinks and 30 um at most, for t13's clock
pins at 61 ps of slew) took 1,984 hold buffers after the tree, against 645 without it, and left
-8.2 ps of hold: the trial was dropped, and t14's tree is built as t13's was.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - t13
     - t14
   * - hold buffers after the tree
     - 696
     - 645
   * - hold buffers at global route
     - 223
     - 46
   * - global route
     - 0 overflow
     - 0 overflow, setup -95.9 ps (``scan_out[18]``, from the slice's ``scan_out[2]``)
   * - detailed route
     - 0 violations, 45 minutes
     - 0 violations, 48 minutes on eight threads, 10.6 GB, 523,984 um of wire
   * - the flow's final report
     - setup -91.6 ps in t11 (t13's report was not kept)
     - setup -72.1 ps, TNS -0.72 ns

Own checks on t14
-----------------

- Layout rules (``scripts/layout_rules.sh``): no wire on a reserved M7 track (t13: 195 shapes of the
  east margin's strap), 45 shapes of trunk nets below M6 (t13: 192), padding clean, SLVT 19.96%,
  band utilization 25.05%.
- IR drop with the slices' current at the top's vias onto their pins (``scripts/ir_spread.sh``): 1.813%
  on VDD, at a via over slice 3 (75.4, 810.1), and 1.992% on VSS, in the channel between the round-key
  SRAMs (162.8, 440.6), against the top's 2.0% (t13: 1.840% and 2.858%).
- Scan shift through the top's 36 chains with the slices' chains: pass. Four-state reset on the top's
  gates with the slices': pass.
