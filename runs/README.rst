Runs
====

One row per run of a level. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 28 ps of
setup uncertainty, from placement parasitics until the design is routed. Area is standard cells; the
slice also holds 17,604 um2 of SRAM. A run that decided something has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r1
     - ``psp_slice``
     - detailed placement, trial global route
     - -227
     - -183.2
     - -12.4
     - 0
     - not routed
     - 8,172
     - `r1 <r1_slice_first_placement.rst>`_
   * - r2
     - ``psp_slice``
     - detailed placement
     - -54
     - -25.2
     - -12.5
     - not run
     - not routed
     - 8,776
     - `r2 <r2_slice_placement.rst>`_
   * - r3
     - ``psp_slice``
     - detailed placement
     - -74
     - -1.8
     - -12.0
     - not run
     - not routed
     - 8,789
     - `r3 <r3_slice_placement.rst>`_
   * - t1
     - ``psp_top``
     - floorplan; global placement diverged
     - 
     - 
     - 
     - 
     - not routed
     - 2,739 (synthesis)
     - `t1 <t1_top_trial.rst>`_
   * - t2
     - ``psp_top``
     - detailed placement
     - -2,052 (slice view without a clock tree)
     - -5,501
     - 
     - not run
     - not routed
     - 3,852 with taps
     - `t2 <t2_top_placement.rst>`_
   * - r4
     - ``psp_slice``
     - detailed placement; clock-tree trials
     - -10
     - -0.02
     - -97 (best tree trial)
     - not run
     - not routed
     - 26,356 with SRAMs
     - `r4 <r4_slice_clock_tree.rst>`_
   * - r5
     - ``psp_slice``
     - clock tree with repair; global route stopped
     - +0.3 (tree)
     - 0
     - -46
     - stopped
     - not routed
     - 27,808 with SRAMs
     - `r5 <r5_slice_clock_tree.rst>`_
   * - r6
     - ``psp_slice``
     - clock tree, stopped in repair
     - -1,743 (placement, ``scan_en`` timed)
     - -8,806
     - -61
     - not run
     - not routed
     - 
     - `r6 <r6_slice_scan_enable.rst>`_
   * - r7
     - ``psp_slice``
     - detailed route, GDS, sign-off run
     - -61 (tree), -700 (routed, sign-off)
     - -1,122 (routed, sign-off)
     - +9.7 (tree), -296 (routed, fast)
     - 0
     - 0 (router); sign-off drc passes
     - 11,590 (sign-off figure)
     - `r7 <r7_slice_routing.rst>`_
   * - t3
     - ``psp_top``
     - clock tree; hold repair at its buffer limit
     - +2.2 (placement), -305 (tree)
     - 0 (placement)
     - -116
     - not run
     - not routed
     - 
     - `t3 <t3_top_clock_tree.rst>`_
   * - t4
     - ``psp_top``
     - clock tree; global route did not converge
     - -271 (tree)
     - 
     - -101 (tree, before repair)
     - 300,704
     - not routed
     - 3,500 in the band
     - `t4 <t4_top_global_route.rst>`_
   * - r8
     - ``psp_slice``
     - detailed route, GDS, sign-off run
     - -26.8 (placement), -0.1 (tree), -201.6 (global route), -212 (routed, sign-off)
     - -1.9 (placement), -62.6 (routed, sign-off)
     - +9.4 (tree), -79 (routed, fast)
     - 0
     - 0 (router); sign-off drc passes
     - 12,087 (sign-off figure)
     - `r8 <r8_slice_resized_core.rst>`_
   * - r8e
     - ``psp_slice``
     - ECO on r8's routed database, routed again, GDS, sign-off run
     - -27.5 (repairs, before routing), -170 (routed, sign-off)
     - -42.2 (routed, sign-off)
     - +10.0 (repairs), +4.7 (routed, fast)
     - 
     - 0 (router); sign-off drc passes
     - 12,134 (sign-off figure)
     - `r8e <r8e_slice_eco.rst>`_
   * - t5
     - ``psp_top``
     - detailed placement
     - -119 (placement)
     - -13.2
     - 
     - not run
     - not routed
     - 2,903 (synthesis)
     - `t5 to t10 <t5_t10_top_clock_and_band.rst>`_
   * - t6
     - ``psp_top``
     - clock tree; hold repair at its buffer limit
     - -117 (placement), -241 (tree, repaired)
     - -6.1 (placement)
     - -65 (tree, repaired)
     - not run
     - not routed
     - 
     - `t5 to t10 <t5_t10_top_clock_and_band.rst>`_
   * - t7
     - ``psp_top``
     - clock tree; global route did not converge
     - -113 (placement), -49 (tree, repaired)
     - -5.3 (placement)
     - -54 (tree, repaired)
     - stopped after 29 extra iterations
     - not routed
     - 
     - `t5 to t10 <t5_t10_top_clock_and_band.rst>`_
   * - t8
     - ``psp_top``
     - clock tree (band at 35%)
     - -185 (placement), -95 (tree, repaired)
     - -4.3 (placement)
     - -41 (tree, repaired)
     - not run
     - not routed
     - 2,921 (synthesis)
     - `t5 to t10 <t5_t10_top_clock_and_band.rst>`_
   * - t9
     - ``psp_top``
     - clock tree on the routed slice's views; global route did not converge
     - -185 (placement)
     - -4.5 (placement)
     - 
     - 279,838
     - not routed
     - 
     - `t5 to t10 <t5_t10_top_clock_and_band.rst>`_
   * - t10
     - ``psp_top``
     - clock tree (lead from the view); global route did not converge
     - -123 (placement, density 0.35), -53 (tree, repaired)
     - -17.4 (placement)
     - -12 (tree, repaired, 713 hold buffers)
     - 278,145
     - not routed
     - 
     - `t5 to t10 <t5_t10_top_clock_and_band.rst>`_
   * - t11
     - ``psp_top``
     - t10 routed with the slices as core cells for global routing, GDS
     - -78 (global route), -91.6 (routed, flow's report)
     - -0.45 (global route), -0.56 (routed)
     - +1.8 (global route), +3.8 (routed)
     - 0
     - 0 (router)
     - 
     - `t11 to t13 <t11_t12_top_routing.rst>`_
   * - t12
     - ``psp_top``
     - from the floorplan (no row on the south edge), routed, GDS, sign-off runs
     - -78 (global route), -27 (routed, sign-off)
     - -0.11 (routed, sign-off)
     - met (routed, sign-off)
     - 0
     - 0 (router)
     - 4,270 (flow's report)
     - `t11 to t13 <t11_t12_top_routing.rst>`_
   * - t13
     - ``psp_top``
     - t12 with the stitching fixed, routed, GDS, sign-off run
     - -103 (global route), -26 (routed, sign-off)
     - -0.14 (routed, sign-off)
     - met (routed, sign-off)
     - 0
     - 0 (router)
     - 
     - `t11 to t13 <t11_t12_top_routing.rst>`_
   * - r8f
     - ``psp_slice``
     - a second ECO round on r8's routed database, routed globally again; not kept
     - -19.7 (repaired, before routing), -250.9 (routed, flow's report)
     - -1.98 (before routing), -159.4 (routed)
     - +10.0 (before routing)
     - 0
     - 0 (router)
     - 
     - `r8f <r8f_slice_eco.rst>`_
   * - t14
     - ``psp_top``
     - from synthesis on r8e's views: the grid beside the SRAMs and edges, scan_mode buffered; routed, GDS, whole sign-off run
     - -95.9 (global route), -81 (routed, sign-off)
     - -0.37 (global route), -0.50 (routed, sign-off)
     - +4.9 (routed, sign-off)
     - 0
     - 0 (router)
     - 
     - `t14 <t14_top_grid.rst>`_
   * - r9
     - ``psp_slice``
     - from synthesis: clock gates cloned per cluster, own clock tree, scan chains in leaf order, three-track M6 straps; routed, GDS, sign-off in part
     - -39.9 (placement), +5.7 (tree), -72.0 (global route), -76.3 (routed, sign-off)
     - -8.0 (placement), -18.8 (global route), -15.9 (routed, sign-off)
     - -48.5 (routed, sign-off, fast)
     - 0
     - 0 (router)
     - 9,990 (routed)
     - `r9 <r9_slice_clock_tree.rst>`_
   * - t15
     - ``psp_top``
     - trials on r8e's views: the band at 50% (die 273,231 um2), round-key SRAMs at its east end, mirrored slices on the router's cells, M7 straps matched to the slice's new straps; global route
     - -189 (placement), -105.7 (global route)
     - -2.11 (placement), -0.34 (global route)
     - +5.4 (global route)
     - 0 (t15e, t15f; t15a did not converge)
     - not routed
     - 
     - `t15 <t15_top_band_trial.rst>`_
   * - r10
     - ``psp_slice``
     - from synthesis on the current RTL: repeaters every 40 um on the clock trunk, balanced on the platform's clock wire estimate; routed, ECO, GDS
     - -27.9 (placement), -24.3 (tree), -35.6 (global route), -36.5 (routed, sign-off), -23.6 (ECO, flow)
     - -1.6 (placement), -4.2 (global route), -2.96 (routed, sign-off), -1.24 (ECO, flow)
     - +3.5 (global route), -6.6 (routed, sign-off, fast), -3.7 (ECO, flow)
     - 0
     - 0 (router, routed and ECO)
     - 10,079 (routed)
     - `r10 <r10_slice_trunk_repeaters.rst>`_
   * - t16
     - ``psp_top``
     - from synthesis in the release run, on r10's views after its ECO: the band at 50%, routed, GDS, whole sign-off
     - -120.8 (placement), +0.16 (global route), -0.9 (routed, flow), +9.3 (routed, sign-off)
     - -2.8 (placement), 0 (global route)
     - +4.2 (routed, sign-off)
     - 0
     - 0 (router), DRC and LVS pass
     - 3,949 (routed)
     - `t16 <t16_top_release_build.rst>`_, `release 1.0 <release_1.0.rst>`_
   * - r10, second ECO round
     - ``psp_slice``
     - three tries on r10's routed ECO, not in the build: only the changed nets routed; every net routed, with late port registers moved a stage up; the same without gate copies
     - -87.1 (changed nets, flow), -55.7 (every net, sign-off), -19.3 (no copies, sign-off)
     - -4.0 (changed nets, flow), -1.05, -0.45 (sign-off)
     - -24.1, -23.3 (sign-off, fast)
     - 
     - 0 (router)
     - 
     - `r10 ECO rounds <r10_slice_eco_rounds.rst>`_
   * - t17a, t17b
     - ``psp_top``
     - trials on r10's views: the slice's tree builder with clock gates in every unit, a spine to the slices' pins, a lead chain; t17b balanced at the slow corner; global route
     - +1.5 (tree), +0.43 (global route, t17a)
     - 0 (global route)
     - +10.0 (tree)
     - 0
     - not routed
     - 
     - `t17 <t17_top_own_tree.rst>`_
   * - t17
     - ``psp_top``
     - from synthesis on r10's views with the flow of t17a; routed, ECO, GDS, whole sign-off
     - +1.00 (global route), -2.2 (routed, flow), +11.6 (ECO, flow), +7.1 (sign-off)
     - 0 (global route), 0 (sign-off)
     - +10.4 (sign-off, fast)
     - 0
     - 0 (router, routed and ECO), DRC and LVS pass
     - 3,714 (routed)
     - `t17 <t17_top_own_tree.rst>`_
   * - r10p
     - ``psp_slice``
     - r10's routed database through its ECO again, with repeaters on output nets over 100 um; routed, GDS, whole sign-off
     - -20.5 (flow), -20.5 (sign-off)
     - -1.02 (sign-off)
     - -3.7 (sign-off, fast)
     - 
     - 0 (router), DRC and LVS pass
     - 10,140 (sign-off)
     - `t18 <t18_boundary_slew.rst>`_
   * - t18 trials A, B
     - ``psp_top``
     - from synthesis on r10's views: A with slew limits on the views' input pins and the top's outputs, B on the outputs only; global route
     - B: +1.0 (global route)
     - B: 0
     - B: +10.1
     - A: 21 (GRT-0116), B: 0
     - not routed
     - 
     - `t18 <t18_boundary_slew.rst>`_
   * - t18
     - ``psp_top``
     - from synthesis on r10p's views, the outputs' slew limit and ECO repeaters; routed, ECO, GDS, whole sign-off in one ``make signoff``
     - +1.0 (global route), -31.2 (routed, flow), +12.2 (ECO, flow), +12.2 (sign-off)
     - 0 (global route), 0 (sign-off)
     - +10.1 (sign-off, fast)
     - 0
     - 0 (router, routed and ECO), DRC and LVS pass
     - 3,749 (sign-off)
     - `t18 <t18_boundary_slew.rst>`_
   * - t18c (trial)
     - ``psp_top``
     - ECO on t18's routed database: M7 tracks blocked between the runs past the slices, a ``BUFx16f`` on each of 1,371 runs; two rounds stopped in detailed routing; round 1 routed again with five passes, sign-off's slack and electrical checks alone; not in the build
     - +8.7 (sign-off, second route)
     - 0 (sign-off, second route)
     - +9.8 (sign-off, fast)
     - 
     - 7 left by the router on two APB clock branches (M7 spacing)
     - 
     - `t18c <t18c_runs_past_slices.rst>`_
   * - t18d
     - ``psp_top``
     - ECO on t18's routed database with a free M7 track beside each run past a slice (clock columns left open, LVT ``BUFx16f`` drivers), routed again, GDS, whole sign-off run; the build
     - +12.7 (sign-off)
     - 0 (sign-off)
     - +10.1 (sign-off, fast)
     - 
     - 0 (router); sign-off drc passes
     - 3,874 (sign-off)
     - `t18d <t18d_free_tracks.rst>`_
   * - r10q
     - ``psp_slice``
     - r10p through three more ECO rounds on its routed result: a load split, threshold-voltage swaps that keep every wire, four leaf copies and one buffer sized up; routed, GDS, whole sign-off
     - +5.5 (ECO round 4), +5.5 (sign-off)
     - 0 (sign-off)
     - +3.7 (sign-off, fast)
     - 
     - 0 (router), DRC and LVS pass
     - 10,142 (sign-off)
     - `r10q <r10q_slice_vt_swaps.rst>`_
   * - t19
     - ``psp_top``
     - from synthesis on r10q's views with t18d's flow and ECO; routed, GDS, whole sign-off run
     - +11.4 (ECO, placement parasitics), +15.0 (sign-off)
     - 0 (sign-off)
     - +10.4 (sign-off, fast)
     - 0
     - 0 (router); sign-off drc passes
     - 3,875 (sign-off)
     - `t19 <t19_top_on_r10q.rst>`_
   * - t19b
     - ``psp_top``
     - trial: t19's ECO again with the runs' drivers moved toward their loads and their long guides below M7 lifted; routed with one short left; flat timing only; not the build (commit f4dd72b)
     - -44.4 (flat, SS)
     - 
     - -15.0 (flat, fast)
     - 
     - 1 short (router)
     - 
     - `t19 <t19_top_on_r10q.rst>`_
   * - t19c
     - ``psp_top``
     - trial: t19's ECO again with the drivers of 355 runs whose loads lie beyond one edge moved to it; routed with one short left; flat timing only; not the build (commit f5c55c6)
     - -26.8 (flat, SS)
     - 
     - -13.4 (flat, fast)
     - 
     - 1 short (router)
     - 
     - `t19 <t19_top_on_r10q.rst>`_
   * - t19e
     - ``psp_top``
     - trial: a second ECO round on t19 with the margin repeaters alone (one on ``key_req_ready[0]``, one on ``key_req_ready[3]``'s run); routed, 0 violations; flat timing only; not the build (commit 7c2b3c3)
     - +1.6 (flat, SS)
     - 
     - +2.2 (flat, SS)
     - 
     - 0 (router)
     - 
     - `t21 <t21_top_grid.rst>`_
   * - t20
     - ``psp_top``
     - from the floorplan with M8 straps over the slices' pins and four M7 straps at their middles; routed; stopped in its ECO, since the clock spine to ``u_slice3`` had moved into the runs past the slices (commit 0626b83)
     - -27.8 (ECO, before repairs)
     - -0.1
     - -34.6 (before repairs), 2,089 ECO hold buffers
     - 0
     - 0 (router)
     - 
     - `t21 <t21_top_grid.rst>`_
   * - t21
     - ``psp_top``
     - from the floorplan with M8 straps over the slices' pins, three VDD M7 straps at their middles clear of the spine's column, and the ECO's margin repeaters; routed, GDS, whole sign-off run with ``--record``
     - +11.4 (ECO, placement parasitics)
     - 
     - +10.0 (ECO)
     - 0
     - 0 (router)
     - 
     - `t21 <t21_top_grid.rst>`_
   * - r11
     - ``psp_slice``
     - from synthesis on the key cache mend with r10q's flow, six ECO rounds (the fifth with the resizer's hold repair after its leaf copies, the sixth swaps alone); routed, GDS, whole sign-off run with ``--record``
     - +6.9 (sign-off)
     - 0 (sign-off)
     - +2.6 (sign-off, fast)
     - 
     - 0 (router)
     - 10,310 (sign-off)
     - `r11 <r11_slice_key_cache_mend.rst>`_
   * - r11b
     - ``psp_slice``
     - r11 with ECO rounds 7 to 9: the leaf copies gathered on one branch moved to a copy of it, a late branch lifted one stage, swaps; routed, GDS, whole sign-off run with ``--record`` (FAIL: port skew 49.3 ps at FF)
     - +7.5 (sign-off)
     - 0 (sign-off)
     - +5.6 (sign-off, fast)
     - 
     - 0 (router)
     - 10,307.5 (sign-off)
     - `r11b <r11b_slice_clock_regroup.rst>`_
   * - t23
     - ``psp_top``
     - from synthesis on r11b's views with t21's flow; routed (0 violations), ECO (52 hold buffers, 2,266 nets routed again), GDS; whole sign-off run with ``--record`` stopped after ``equiv`` once r11c was ready (slack FAIL: setup -3.6 ps at SS on ``in0_valid``; electrical passed)
     - 
     - 
     - 
     - 
     - 0 (router)
     - 
     - `r11b <r11b_slice_clock_regroup.rst>`_
   * - r11c
     - ``psp_slice``
     - r11b with ECO round 10: round 7's branch copy lifted by the fast corner's arrivals, swaps, hold repair alone (42 buffers); routed, GDS, whole sign-off run with ``--record``: SIGNOFF PASS
     - +6.1 (sign-off)
     - 0 (sign-off)
     - +3.8 (sign-off, fast)
     - 
     - 0 (router)
     - 10,311 (sign-off)
     - `r11c <r11c_slice_fast_lift.rst>`_
   * - t24
     - ``psp_top``
     - from synthesis on r11c's views with t21's flow; routed, one ECO round (55 hold buffers, 2,264 nets routed again), GDS; whole sign-off run with ``--record``: FAIL on slack alone
     - -34.5 (sign-off)
     - -0.050 (sign-off)
     - +10.2 (sign-off, fast)
     - 0
     - 0 (router)
     - 3,852.7 (sign-off)
     - `t24 <t24_top_on_r11c.rst>`_
   * - t24b
     - ``psp_top``
     - t24 with a second ECO round (the resizer on the routed result, parasitics first; 8 cells resized, 7 nets routed again); GDS; whole sign-off run with ``--record``: FAIL on slack alone
     - -15.5 (sign-off)
     - -0.040 (sign-off)
     - +10.1 (sign-off, fast)
     - 0
     - 0 (router)
     - 3,852.7 (sign-off)
     - `t24 <t24_top_on_r11c.rst>`_
   * - t25
     - ``psp_top``
     - t24b with a third ECO round: 7 of the 21 buffers of the register lead's chain swapped to SLVT, no net taken off its wires; GDS; whole sign-off run with ``--record``: SIGNOFF PASS
     - +1.8 (sign-off)
     - 0 (sign-off)
     - +9.4 (sign-off, fast)
     - 0
     - 0 (router)
     - 3,852.7 (sign-off)
     - `t25 <t25_top_lead_swap.rst>`_
   * - r11d
     - ``psp_slice``
     - r11c with ECO rounds 11 and 12: the tree balanced on its routed arrivals (18 edits, 30 nets routed again), then swaps and hold repair alone (58 buffers); routed, GDS; whole sign-off run with ``--record``: SIGNOFF PASS
     - +11.5 (sign-off)
     - 0 (sign-off)
     - +9.7 (sign-off, fast)
     - 
     - 0 (router)
     - 10,316 (sign-off)
     - `r11d <r11d_slice_tree_balance.rst>`_
   * - t26
     - ``psp_top``
     - from synthesis on r11d's views with t25's flow and three ECO rounds (5 lead buffers to SLVT); GDS; ``make signoff``'s top run stopped after ``lvs`` once slack had failed (setup -1.1 ps at SS on ``scan_in[28]``)
     - -1.1 (sign-off)
     - -0.001 (sign-off)
     - +10.2 (probe, fast)
     - 0
     - 0 (router)
     - 
     - `t27 <t27_top_input_repeater.rst>`_
   * - t27
     - ``psp_top``
     - t26 with a fourth ECO round: a repeater at ``scan_in[28]``, 2 nets routed again; GDS; ``make signoff``: SIGNOFF PASS on both levels
     - +1.2 (sign-off)
     - 0 (sign-off)
     - +10.2 (sign-off, fast)
     - 0
     - 0 (router)
     - 3,854.5 (sign-off)
     - `t27 <t27_top_input_repeater.rst>`_
   * - r12a
     - ``psp_slice``
     - from synthesis with the tree balanced on the tree stage's global route (4 passes, 68 edits; 320 to 382 ps at SS there); routed with 0 violations, then stopped in its first ECO round: routed tree 288 to 451 ps, 164 ps at SS
     - -72.1 (flow's final report)
     - -1,295.0
     - 
     - 0 (global route, nine extra iterations)
     - 0 (router)
     - 
     - `r12 <r12_slice_tree_global_route.rst>`_
