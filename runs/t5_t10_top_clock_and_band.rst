t5 to t10: the top's tree against the slices, and its band
============================================================

These runs place the top on the timing views of slice run r8 written after the slice's tree
(``ABSTRACT_SOURCE = 4_cts``). The slice grew to 303.7 x 203.0 um, and the top to 312.3 um wide.

t5: band and descriptor pins
----------------------------

The top's synthesized database holds the slice's abstract, which synthesis reads. With r8's wider
abstract but r7's in that database, the floorplan took r7's slice size and drew a 64.8 um band; the
stage runner now counts the slice's views as an input of the top's synthesis. The reserved descriptor
bits, which the top now ties, reach no slice pin, and the floorplan stopped on them (FLW-0970); each
now takes the place of the slice's pin of that bit.

At TOP_CELL_AREA 4,000 um2 the band was 30.2 um, and the band placer stopped::

   [INFO GPL-0019] Utilization:                   117.781 %
   [ERROR GPL-0301] Utilization 117.781 % exceeds 100%.

With 5,000 um2 (36.7 um band) placement read -119 ps, worst from the key derivation's round counter
to its 128 state registers' selects. The round-end compare became a register (``runs/rtl_changes.rst``),
and t6's placement read -117 ps on another control path (key derivation to key manager), TNS -13.2 to
-6.1 ns.

t6: the tree's latency
----------------------

The tree builder put the two round-key SRAMs on the macro tree with the slices and balanced them to
the slices' insertion delay, and the counters' clock gates added their own branches::

   215.98         network latency u_slice3/core_clk
         1085.39 network latency u_kdf/u_round_key_low/u_macro/clk
    510.19 1085.39 latency
           575.20 skew

The SRAMs' clock pins now leave the clock net before the tree and join the leaf net of the nearest
register of their own clock after it. At the fast corner the top's registers then came 397 ps after the
slices' clock pins, and the four slices' pins spread over 213 to 325 ps. A slice's packet outputs
change 345 to 390 ps after its pin and its packet inputs need 260 to 320 ps of hold, so at that lead
every packet output missed hold, and the spread between slices put some slices' inputs out too. Hold
repair took 8,684 buffers and stopped at its limit (RSZ-0060).

The hook after the tree now puts buffers in front of the earlier slices' clock pins until all four are
within 10 ps, and takes delay buffers off the chain at the root of the register tree until the
registers' mean arrival is at most CLOCK_REGISTER_LEAD_PS after the slices' pins at the fast corner.

t7: no clock gates at the top
-----------------------------

The gated counters' branches still came 585 ps after the other registers (1,033 against 448 ps,
slow corner), so the top has no clock gates now. With the slices' pins balanced (6 buffers) and the
registers at 307 ps, hold repair took 4,222 buffers, 3,650 of them on the packet inputs, and left
setup at -49 ps. Global routing did not converge; after 29 extra iterations it disabled a clock net's
rule and started again. A short route of the same database (three iterations) put the overflow in the
band around the round-key SRAMs and the key manager, and on nets that it had pushed over the slices,
where only M7 is free.

t8: a taller band
-----------------

At 35% (54.0 um) the band's placement read -185 ps. The placement optimizer after legalization left
one register without its padding (DPL-0011), so the top is legalized only. With the registers' lead
at 324 ps, hold repair still put 5,336 buffers in, about 3,300 of them on the packet inputs, and left
setup at -95 ps and hold at -41 ps. With OCV and the hold uncertainty, the views of r8's tree left no
lead at which both the packet inputs and outputs meet hold.

Global routing of t8 was stopped in its extra iterations. Short routes of its database (three
iterations each) overflowed by the same amount with the M7 layer adjustment at 0 (19,197 against
19,364) and with the reserved-track obstructions on M7 removed (18,807): neither M7's adjustment nor
its reserved tracks are the cause.

t9: the routed slice's views
----------------------------

t9 is t8 on the views of the routed slice r8, from synthesis. Placement read -185 ps (TNS -4.5 ns).
The slices' clock pins took 6 buffers and came within 10 ps of each other, and the registers stood
326 ps after them at the fast corner. The routed slice's fast view is earlier than its tree's view:
its inputs' hold is 187 ps at most and its outputs change 273 ps after its clock pin at the earliest,
so a 326 ps lead made every packet output miss hold, and hold repair stopped at its limit again
(8,783 buffers, RSZ-0060).

Global routing, now allowed to end with congestion and stopped after ten extra iterations, left the
overflow on the vertical layers below M7, while M7 was hardly used::

   M3             1071033        444861           41.54%             0 /  3 / 245939
   M5              795490        108364           13.62%             0 /  2 / 32036
   M7              413748          7375            1.78%             2 /  1 / 1789
   Total          4414436        935069           21.18%             3 / 10 / 279838

and the flow's next incremental route stopped on it (GRT-0116), so allowing congestion does not give
a routed database either; those settings were taken out again. Most overflowing nets are the key
broadcast's, each from the band to a slice pin at the band and on over that slice to the next slice's
pin; a slice's 256 key pins lie between 192 and 229 um of its north edge, and its 32 SPI pins between
187 and 192 um. The band's cells also crowd into its western two thirds, over those pins (picture
below). Why the router leaves M7 unused over the slices is not found yet. In the short route of t8
without the M7 obstructions, the key nets' guides hold no M7 at all (``key_fill_key[0]``, to the four
slices: M5 9, M4 7, M2 7, M3 4, M6 1, M1 1), so the router does not see M7 as a way over the slices
for them; a first candidate is the way up from the slices' M5 pins at their edges. A short route of
t10's database with M7 given its whole capacity (817,420, no adjustment, no reserved tracks) still
used 1.7% of M7 and overflowed by 287,819 on M3 and M5. Spreading the key pins along the slice's north
edge is the other change; it needs a new slice run.

The registers' lead is now taken from the slice's fast view, midway between its latest input hold
and its earliest clock-to-output (230 ps for r8).

.. image:: psp_top_cts_t9.png
   :width: 250

*The top after its tree (t9): the four slices, and the band between slices 1 and 2 with the two
round-key SRAMs, its cells crowded to the west.*

t10: the lead from the view, and a lower placement density
-----------------------------------------------------------

t10 is t9 with the registers' lead taken from the slice's fast view, and with PLACE_DENSITY 0.35
given on the command line for this run only, to spread the band's cells. The hook found the window
and took six delay buffers off the register tree::

   [INFO FLW-0987] Slices' latest input hold 187 ps, earliest clock-to-output 273 ps (fast view): lead 230 ps.
   [INFO FLW-0984] 6 delay buffers taken off the register tree; registers 222 ps after the slices' pins (fast).
   [INFO RSZ-0046] Found 657 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 713 hold buffers.
   worst slack max -52.70
   worst slack min -11.81

.. list-table::
   :header-rows: 1

   * - Figure
     - t9 (lead 326 ps)
     - t10 (lead 222 ps)
   * - hold endpoints before repair
     - 3,786
     - 657
   * - hold buffers
     - 8,783 (stopped at the limit)
     - 713
   * - setup after repair (ps)
     - -231
     - -53
   * - hold after repair (ps)
     - -13
     - -12
   * - global-route overflow
     - 279,838
     - 278,145

Placement read -123 ps (TNS -17.4 ns) at the lower density, against -185 ps (-4.5 ns). Global
routing overflowed as before (M3 233,113, M5 43,425, M7 1.5% used): the spread of the band's cells
does not touch the cause, and the configuration keeps a density of 0.55. Not done: no routed
database, GDS, flat timing or sign-off run of the top.
