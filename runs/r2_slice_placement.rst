r2: slice placement with the port fixes
=======================================

The RTL of r2 registers the key broadcast at the slice's pins and puts a skid buffer behind the output
register. The floorplan moves ``out_desc`` from M6 to M4 beside ``out_data``, because a slice that the top
mirrors lands on the M4 grid and M4 and M6 tracks cannot both be on grid after the mirror. The cell-area
estimate of the outline was raised to the measured 8,300 um2, which gives a 284.7 x 190.1 um core.

Synthesis gave 55,863 cells (the skid buffer added about 1,000 flops). The placed slice has 65,336
instances and 8,776 um2 of cells, at 48.7% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r2
   * - WNS (ps)
     - -227
     - -54
   * - TNS (ns)
     - -183.2
     - -25.2
   * - failing endpoints' start
     - ``key_fill_spi``, ``out_ready``
     - ``rst_n`` only

Every failing path now starts at ``rst_n``, whose 500 ps budget left too little for a buffer tree to
about 12,000 flops::

   -54.3  rst_n  -> u_desc_build/out_data[94]_reg/D
   worst slack max -54.33
   tns max -25163.93

The top drives each slice's reset from one register with only repeaters behind it, so the slice's
constraints now give the top 300 ps for it and the slice 615 ps (the derivation is in the constraints
document). That goes into r3.

The run also showed that a change of the slice RTL broke a top-level bench run (``test=mixed``): a
packet near a ``VERSION_MASK`` write left with error 0. The slice bench changed the configuration only
while idle, so it had missed that. The fault and the bench's new mid-traffic configuration test go into r3.
