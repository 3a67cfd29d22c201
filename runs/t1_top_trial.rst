t1: the top on the placed slice's abstract
==========================================

The top was synthesized and floorplanned on an abstract of the r2 slice (``ABSTRACT_SOURCE=3_place``,
one corner a session), to try the top's floorplan before the slice is routed.

The floorplan came out as the plan draws it: ``u_slice0`` and ``u_slice1`` in R0, the band, and
``u_slice2`` and ``u_slice3`` mirrored, with every packet pin in line with its slice's pin::

   [INFO FLW-0966] Top rows: slices 289.01 x 194.40 um, channels 10.80 um, band 32.40 um at y 399.60, SRAM channel 16.42 um.
   [INFO FLW-0967] Band utilization 35.9% (cells 2739 um2, SRAMs 722 um2, band 9644 um2).

The die is 297.6 x 835.9 um. The band is sized from the plan's estimate of 4,000 um2 for the top's cells,
and synthesis gave 2,739 um2 before padding, so the band runs at 35.9% against the 50% aimed at. Its
height follows ``TOP_CELL_AREA`` and will be set from the measured area once padding is known.

Global placement failed three times with the same error, at different settings::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

.. list-table::
   :header-rows: 1

   * - Try
     - Routability-driven
     - Timing-driven
     - Density
     - Iterations, overflow at the end
   * - 1
     - yes
     - yes
     - 0.55
     - 2,410, 0.81
   * - 2
     - no
     - yes
     - 0.55
     - about 3,200, 0.45
   * - 3
     - no
     - no
     - 0.60
     - 3,240, 0.45

The routability model saw 68% of the die as overflowed, since only M7 is free over the slices, so it was
turned off for the top. The divergence stayed, and a placement stopped just before it showed why. The
6,300 port buffers of the packet ports were already in their strips beside the slices, at about 15%
density. About 4,000 of the top's own cells, mostly the counters, had left the band: about 2,450 lay
over slices 2 and 3, where there are no rows, and 1,550 in the west strips beside them. They are tied
only loosely to pins far away (the slices' event pins and the APB pins on the north edge), and over a
macro the density force is nearly zero, so wirelength pulls them across the slices. The density penalty
then grows without bound until the step length is lost. Holding the port buffers at their pins and
adding hard blockages outside the band did not help, and neither did a smaller phi coefficient; with
256 bins the placer finished but left 880 cells over the slices.

The next step is a placement region the size of the band for the top's own logic, so that the placer
keeps those cells inside it, with the port buffers held at their pins. The top stays unplaced until then.
