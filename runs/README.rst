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
