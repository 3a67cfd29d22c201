t15: the top's band at 50%, and its grid for the new slice straps
==================================================================

These trials take the top to global routing with the logic band at 50% (36.72 um, a die of
312.336 x 874.80 um, 273,231 um2), on the slice's r8e views. They start from one synthesis, run
on three threads, and none is detailed-routed. t14, the reference, has a band of 54.0 um at 35%
(278,629 um2).

The band in the middle: t15a
----------------------------

t15a is t14's floorplan with the band at 50%. The placer found the band's region too full for
the configured density and raised it:

::

   [WARNING GPL-0302] Target density 0.3500 is too low for the available free area.
   [INFO GPL-0023] Placement target density:       0.6800

Placement read -125 ps (TNS -7.4 ns) against t14's -120 ps (-8.1 ns). After the tree, hold repair
took 1,631 buffers (t14: 645) and left setup at -113 ps. Global routing did not converge. The
overflow after 5, 10, 15, 20 and 25 extra iterations was 11,515, 8,091, 7,918, 10,723 and 12,963,
and the run was stopped in its 26th. After 5 iterations it stood over the eastern round-key SRAM
(x 164 to 181 um), horizontal, in the band and on the slices above and below it:

::

   violation type: Horizontal congestion
           srcs: net:u_key_manager/_1446_ net:u_key_manager/_1504_ ...
           comment: capacity:6 usage:8 overflow:2
           bbox = (169.8600, 430.3500) - (170.4300, 430.9200) on Layer -

.. list-table:: Overflow after 5 extra iterations, in 16 x 12 um bins (x and y of the bin's corner, um)
   :header-rows: 1

   * - y
     - 112
     - 128
     - 144
     - 160
     - 176
     - 192
   * - 456
     - 0
     - 0
     - 0
     - 247
     - 180
     - 0
   * - 444
     - 182
     - 2,926
     - 1
     - 1,435
     - 590
     - 15
   * - 432
     - 0
     - 0
     - 1
     - 1,412
     - 736
     - 0
   * - 420
     - 0
     - 0
     - 1
     - 1,094
     - 486
     - 0
   * - 408
     - 0
     - 0
     - 2
     - 938
     - 419
     - 0
   * - 396
     - 0
     - 0
     - 1
     - 246
     - 154
     - 0

An SRAM blocks M1 to M4, so across it only M6 runs horizontally, and the 36.72 um band leaves
15 um of rows beside it (32 um at 54 um). With the round unit's registers in the channel between
the SRAMs and the key manager and key pins (x 196 to 233 um) east of them, 480 nets of the band
cross the eastern SRAM. The bins at x 112 to 144 um hold the root net of the register tree
(``core_clk_regs``, capacity 18 and usage 200 per cell), which the router held on M6 above the
western SRAM.

The SRAMs at the east end: t15b and t15c
----------------------------------------

Short global routes (three iterations, congestion allowed) of the placed databases compare the
arrangements. With the SRAMs back to back in the middle (t15b) the overflow rose to 10,221 from
t15a's 7,648. With both SRAMs at the band's east end, pins west toward the rest of the band
(t15c), it fell to 91: no logic lies beyond them.

t15c's whole global route still ended with congestion:

::

   M6              417956         70741           16.93%             2 /  0 / 149
   M7             3413940        283507            8.30%             1 /  1 / 39
   Total          6697532        975531           14.57%             5 /  4 / 234
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The overflow lies on the key broadcast's pins of slices 2 and 3, in routing cells with no
capacity (y 453.72 and 667.47 um). The router's cells are 0.57 um squares from the die's
origin, and the mirrored slices' pins, 0.24 um tall, lie on their south edge. At this band the
cell that holds those pins lies wholly inside the slice (slice 2's edge 0.474 um into its cell,
slice 3's 0.564 um), while at t14's band the cell reaches below the edge (0.084 and 0.174 um).
Raising slices 2 and 3 by 0.192 um (whole M4 and M6 track periods) in t15c's database put their
edges 0.096 and 0.186 um into their cells, and a short route of it with t14's grid had no
overflow. ``floorplan_top.tcl`` now raises each mirrored slice by that step until its edge lies
0.05 to 0.40 um into its cell (``FLW-0974``).

The grid
--------

The slice's supply straps on M6 become three tracks wide (0.16 um), VDD and VSS alternating every
10 reserved-track periods. The top's M7 straps now match them: 0.16 um, between reserved tracks,
VDD and VSS alternating every 10 periods, so one of each net every 5.12 um (10.75 um
before). A margin that the pattern misses for a net gets a strap of that net at the free slot
nearest its middle. M8 carries no signals, so its straps now stand 12.5 um apart for each net
(25 um before). The extra M8 strap beside the north edge goes, since the last one is now within
12.5 um of it.

The own IR check (``scripts/ir_spread.sh``) on t14's routed database with its grid built again
by each script reads the effect of each change. For the trials the check has no sign-off run, so
each instance draws the power that t14's sign-off run gave the instance of the same name, or the
mean of its master there (about 13,000 of 45,000 instances). Those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Database, grid
     - VDD (%)
     - VSS (%)
     - Worst at
   * - t14, as built
     - 1.813
     - 1.992
     - VSS in the channel between the round-key SRAMs (162.8, 440.6)
   * - t14, M7 every 5.12 um
     - 1.203
     - 1.455
     - VSS at the same place
   * - t14, M7 every 5.12 um, M8 every 12.5 um
     - 0.813
     - 0.908
     - VSS at the same place
   * - t14, M7 every 10.24 um, M8 every 12.5 um
     - 1.058
     - 1.198
     - VSS at a via of the western SRAM
   * - t15a after the tree, t14's grid (estimate)
     - 2.144
     - 2.813
     - channel between the SRAMs
   * - t15a after the tree, new grid (estimate)
     - 1.045
     - 1.133
     - channel between the SRAMs
   * - t15e at global route, new grid (estimate)
     - 0.878
     - 1.012
     - vias of the western SRAM (272.8, 435.7)

Against the top's 2.0%, the band at 50% fails on t14's grid and passes on the new one. The
denser M7 straps cost M7 over the slices, where the key broadcast to slices 0 and 3 crosses the
next slice within the 37 um of its key pins. A short route of t15c's tree with the slices raised
overflowed by 797 with the new grid (712 of it spilled onto M3 in one column over slices 1 and
2), and by 0 with M7 at 10.24 um. The router counts the reserved tracks and the straps as
obstructions and derates M7 by the platform's 0.25 on top of that. At 0.15 the same route had no
overflow, and ``pdn_top.tcl`` sets that.

The grid's cuts were measured on t15's floorplan: the closest V5, V6, V7 and V8 cuts stand 34,
46, 46 and 74 nm apart (limits 34, 45, 46 and 57 nm). With a cut pitch of 0.066 um on M6 to M7
the same measure found 20,780 V6 pairs at 34 nm. No grid shape lies on a reserved M7 track, and
pdngen added no repair straps. These were run on the slice's r8e views, whose supply pins are
still the one-track straps. A trial copy of that abstract with the supply straps of the routed
slice r9 (39 of each net, 0.16 um) gave every strap of every slice 58 or 59 vias of 2 x 2 cuts
at a pitch of 0.078 um, with the same closest cuts. They show that the script is sound, not the
drop or the deck's rules over the new slice's straps.

Results
-------

t15d and t15e are t15c with the mirrored slices raised, with M7 straps every 10.24 um (t15d) and
every 5.12 um with M7 derated by 0.15 (t15e, set in the global route's hook for this run). t15f,
the configuration and scripts as they now stand with nothing set on the command line, repeated
t15e's figures to the last digit.

.. list-table::
   :header-rows: 1

   * - Figure
     - t14
     - t15a
     - t15c
     - t15d
     - t15e
   * - band (um), die (um2)
     - 54.00, 278,629
     - 36.72, 273,231
     - 36.72, 273,231
     - 36.72, 273,231
     - 36.72, 273,231
   * - SRAMs, mirrored slices
     - middle
     - middle
     - east end
     - east end, raised
     - east end, raised
   * - M7 straps, M8 straps (um per net)
     - 10.75, 25
     - 10.75, 25
     - 5.12, 12.5
     - 10.24, 12.5
     - 5.12, 12.5
   * - placement WNS (ps), TNS (ns)
     - -120, -8.14
     - -125, -7.43
     - -183, -1.70
     - -189, -2.11
     - -189, -2.11
   * - after the tree: hold buffers, setup (ps), hold (ps)
     - 645, -89.5, -3.0
     - 1,631, -113.4, -1.8
     - 721, -98.6, +1.1
     - 664, -97.0, -0.6
     - 664, -97.0, -0.6
   * - global route overflow
     - 0 (4 extra iterations)
     - not converged (12,963 after 25)
     - 234 (GRT-0116)
     - 0 (3)
     - 0 (2)
   * - at global route: setup (ps), TNS (ns), hold (ps)
     - -95.9, -0.37, +2.4
     - 
     - 
     - -102.8, -0.34, +8.1
     - -105.7, -0.34, +5.4

The worst setup at global route is ``scan_out[18]`` in each (from the slice's ``scan_out[2]``).
Among the core clock's registers and slice inputs, t15e's worst is ``u_slice0/out_ready`` at
-6.1 ps and ``u_key_manager/sub_word[29]_reg`` at -3.9 ps (t14: ``u_slice3/out_ready``
at -16.8 ps). The worse placement WNS of t15c to t15e comes from the paths of about twenty cells from
``u_kdf/next_valid_reg`` to the key manager's ``copy_valid`` and ``write_row`` registers, which
the repairs fix (above -3.9 ps at global route). t15e's usage at global route is M2 27.75%,
M3 18.14%, M4 21.43%, M5 6.22%, M6 10.76% and M7 8.19% (575,431 um of wire). The band utilization by ``scripts/layout_rules.sh`` on its
global-route database is 36.48% (35.10% without the padding), against 25.05% routed in t14, so
50% here is the plan's figure for 5,000 um2 of cells and no measured one.

Not done
--------

Nothing here is detailed-routed, and no sign-off run reads a t15 database. The IR figures of the
trials rest on estimated power. The grid met the new slice's straps only in a trial copy of the
old abstract, since the new slice's views do not exist yet, so the deck's rules there and the
drop over the slices are unchecked. The raise of the mirrored slices rests on the router's cell
size (0.57 um), which the flow does not report. t15a's global route was stopped before its last
iterations.
