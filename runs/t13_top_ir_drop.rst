t13: the top's IR drop
======================

Sign-off read 34.1% of static drop on VDD and 11.9% on VSS at the top (run t13), against the top's
share of 2.0%, worst at a node of each slice: ``u_slice2`` at (156.168, 572.104), 238 mV.

Diagnosis
---------

The solver's own netlist of t13's VDD grid (``write_pg_spice``) shows how it draws a slice's
current: one node per slice, at its centre, joined by 1 mOhm to the middle of each of the slice's 36
VDD pin shapes, and nothing else.

::

  R402451 ITermNode_M1_156168_572104 Node_M6_156168_478024 R=1.000000e-03
  ...                                               (36 such links)
  R1076850 Node_M6_150672_478024 Node_M6_156168_478024 R=6.526500e+01
  R1077100 Node_M6_156168_478024 Node_M6_161424_478024 R=6.241500e+01

A slice's supply pins are its one-track M6 straps (32 nm wide, the full width of the slice), and
the top's V6 vias reach them every 10.75 um. So each pin's 4.8 mA had to run along 5.4 um of 32 nm
wire (62 to 65 Ohm a segment) from the nearest via to the pin's middle. In the slice the current
leaves those straps at every M5 crossing, 5.4 um apart, for its cells, which sit across the whole
slice.

Own check
---------

``scripts/ir_spread.sh`` (``make own-checks``, check ``ir-top``) runs the same solver with each
macro's current drawn where the grid meets its supply pins: a sink instance on each via onto the
pins, sharing the macro's power equally, and the macro itself drawing nothing. Instances draw the
power of the level's sign-off run, SRAMs the specification's figure on top, each slice its own run's
(120.1 mW); the net is fed on its pins' highest layer (M9), and the resistances are the platform's.
``IR_SPREAD=0`` leaves the current where the solver puts it and reads sign-off's figures again
(34.03% and 11.94% on t13), which the check fails (``make check-cases``).

.. list-table::
   :header-rows: 1

   * - Level, run
     - VDD
     - VSS
     - Worst at
   * - top, t13, current as the solver places it
     - 34.03%
     - 11.94%
     - the slices' nodes
   * - top, t13, current at the slices' vias
     - 1.840%
     - 2.858%
     - VDD: a via at slice 3's east edge (301.2, 810.1); VSS: ``clkbuf_leaf_52_core_clk_regs`` (171.9, 454.7)
   * - slice, r8e, current at the SRAMs' vias
     - 1.282%
     - 1.571%
     - VDD: a via on a tag SRAM's pins (72.9, 102.0); VSS: a hold buffer at (76.4, 57.2)

At the slice the check reads what sign-off read (1.28% and 1.57%), so there the drop is the grid's.

The top's two worst places had causes of their own:

- VSS at (171.9, 454.7): the first row above a round-key SRAM starts at the rows' 1.08 um halo,
  and the SRAM grid's halo of the same size kept the core grid's vias off that row's rails. Its
  cells drew their current along 20 um of M1 and M2 rail to the vias beyond the SRAM (no VIA45 on the
  rail at y = 454.68 um between x = 148.7 and 181.9 um). The slice's worst VSS place (beside a tag
  SRAM) is the same case.
- VDD at slice 3's east edge: the VDD M9 straps stand 25 um apart and the last one 20 um from the
  east edge, so the current there ran along M8 and M7 from the west only.

Fixes
-----

- ``pdn_top.tcl``: the SRAM grid's halo is 0.54 um, half the rows' halo, so that first row's rails
  get their vias; one more VDD strap on M8 and on M9 beside the north and east edges; the east
  die-edge margin's M7 pair stands one reserved-track period further in (its VSS strap had gone,
  and pdngen put a repair strap over a reserved track).
- ``grid_halo_vias.tcl`` in the slice's ECO: the via stack of the nearest crossing is copied onto
  each such rail of a database whose grid was built with equal halos (two on r8's database, one of
  them at the slice's worst VSS place).

The figures after the fixes are in the records of the runs that carry them.
