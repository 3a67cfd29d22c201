t2: the top placed with its logic fenced into the band
======================================================

t1 showed that the top's own cells drift over the slices during global placement, where the density
force is nearly zero, until the placer diverges. In t2 a placement hook (``flow/scripts/place_top.tcl``)
finds the band as the gap between the second and third slices from the south, fences every movable
cell into it for global placement, and lifts the fence again before legalization, because the detailed
placer keeps every cell outside a group out of a region of any type, and repair and clock buffers join
no group. The port buffers, which the flow adds after the hook, stay free in their strips.

The run used the same abstract of the r2 slice as t1, in a build folder of its own.

::

   [INFO FLW-0972] 20051 cells fenced into the band from y 399.60 to 432.02 um.
   [INFO FLW-0973] Band fence of 18337 cells removed ahead of legalization.

Global placement finished at iteration 265 without diverging, and detailed placement legalized every
cell (average move 2.5 um). About 2,310 repeaters from the placement-stage repair went to rows in the
band, the channels and the die-edge strips; those placed over a slice moved up to 101 um to reach a row,
so the detailed placer's displacement limit was raised to 150 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - t2
   * - instances
     - 40,280 (18,337 top cells, 6,333 port buffers, 13,311 taps, about 2,310 repair buffers, 6 macros)
   * - band utilization at floorplan
     - 35.9%
   * - WNS (ps), slow corner
     - -2,052
   * - TNS (ns)
     - -5,501

The slack is not the top's own: every failing path is a slice port path, and the slice's timing view
gives a clock tree delay of -2,096 ps (``out2_ready -> u_slice2``, "macro clock tree delay -2096.18").
The view was written from a slice that has no clock tree yet, with some 2,000 clock sinks on one
unbuffered net. The top's own register paths meet (+532 ps on the reset-to-crossing path). The top's
slack means something only on views of a slice that has its tree.
