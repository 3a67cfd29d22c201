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

Sign-off
--------

``signoff run signoff/psp_top.toml --record``, whole, on t14 with the slice's r8e views and GDS:
SIGNOFF OPEN, 25 checks passed, open on IR drop, slack, electrical and levels. The first whole run
printed SIGNOFF FAIL because ``signoff/pending`` still listed ``drc``, which passed; the row was
removed and the run repeated.

.. list-table::
   :header-rows: 1

   * - Check
     - t14
   * - slack
     - setup -37 ps on 33 endpoints at SS: the key derivation's S-box inputs from
       ``u_kdf/phase_b_reg`` (-37 ps), the slices' ``out_ready`` and ``in_valid`` (-23 ps on slices
       0 and 3, -2 ps on 1 and 2); output setup -81 ps at ``scan_out[18]`` and -65 ps at
       ``scan_out[10]`` from the slices' ``scan_out[2]``; hold +4.9 ps
   * - electrical
     - slew over 0.32 ns on 28 pins at SS (worst 0.41 ns at ``_8007_/Y``) and on one at TT and FF
       (``_5787_/A``, 0.35 ns), in both modes
   * - clocks
     - pass (t13: 6 clock pins at 61 ps of slew)
   * - ir
     - 34.07% on VDD and 11.95% on VSS, at the slices' nodes (the ``tool:`` row; the own check above)
   * - drc
     - pass: 576 of the die's 2,880 windows, 176,901 markers in 18 rules that stock blocks break
       too, none beyond them
   * - mutants
     - 29 of 30 caught, 19 of 20 in control logic; survivors ``psp_kdf.sv`` line 194 and
       ``psp_key_cache.sv`` line 436, both listed
   * - power
     - 497.8 mW

Flat timing of t14 with r8e (``make flat-timing``): setup -170.5 ps at the slow corner, inside the
slice; hold -24.0 ps at the slow corner from ``scan_in[34]`` to ``cmd_key[33]_reg/SI``, whose input
delay counts from the mean clock arrival over every register, the slices' included (602 ps, where
the top's registers stand at 733 ps), and +3.1 ps at the fast corner; insertion delay 497 to 872 ps
with 296 ps of skew (slow), 339 to 633 ps with 241 ps (fast).
