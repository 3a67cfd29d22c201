Dawlish-PSP integration notes
=============================

The chip takes Dawlish-PSP as one hard block, ``psp_top``, 312.336 um wide and 874.800 um high. From
south to north it holds ``u_slice0`` and ``u_slice1`` (R0), a 36.72 um band with the key derivation
unit, its two round-key SRAMs and the registers behind APB, then ``u_slice2`` and ``u_slice3`` (MX).
Packets of stream ``s`` enter on the west edge in line with ``u_slice<s>`` and leave on the east edge
beside it. APB comes in on the north edge. The core clock, the core reset, ``scan_en`` and
``scan_mode`` enter on the west edge at the band, and the scan ports of each slice lie beside that
slice's north edge. The supply is taken on M9.

The figures below come from the top's run t16, which was built and timed on the views of the slice's
run r10 after its ECO. This pair is release 1.0, and these notes describe its hand-off. Each table
names the run that made it, and a figure that has not been measured on t16 is marked as such. Neither
level is signed off yet, and the limits that the block still misses are listed at the end.

The build since release 1.0 is the slice r10p and the top t18. The top was first rebuilt as t17,
whose clock tree is the slice's own with clock gates in every unit and a spine to the slices' clock
pins, and which ends in an ECO (``runs/t17_top_own_tree.rst``). r10p is the slice's ECO again, with
repeaters on its output nets longer than 100 um, and t18 the top from synthesis on r10p's views, with
the cells' 320 ps slew limit on every output and repeaters on the outputs far from their drivers
(``runs/t18_boundary_slew.rst``). In t17 and the release, no limit held the slew at the top's outputs:
102 of them reached the die edge at more than 320 ps at the slow corner, up to 983 ps (the APB read
data and the descriptor outputs of slices 0 and 3); in t18 every output is within 320 ps with 3 fF of
load. The pins and outline are t16's, and the pin-order files are the same as those in ``doc/pins``.
The clock arrival, port budgets, power and drop differ from the tables below and are given in those
records and in the README.

Outline and pins
----------------

Every signal pin sits on the die edge, 0.24 um deep and one minimum wire wide. The pin-order file of
each level lists every pin with its edge, layer and position in um.

.. list-table:: Pins of ``psp_top`` (t16)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``in<s>_*`` and ``in<s>_ready``
     - west
     - M4
     - y 2.3 to 200.7 (stream 0), 216.2 to 414.5 (1), 456.2 to 654.5 (2), 670.0 to 868.4 (3)
   * - ``out<s>_*`` and ``out<s>_ready``
     - east
     - M4
     - y 2.3 to 200.7 (stream 0), 216.1 to 414.6 (1), 456.1 to 654.6 (2), 669.9 to 868.4 (3)
   * - ``apb_*``, with ``apb_pclk`` and ``apb_presetn``
     - north
     - M5
     - x 148.3 to 164.1
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``
     - west
     - M4
     - y 433.548, 434.172, 434.796, 435.420
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - west, east
     - M4
     - y 435.9 to 437.1 (in), 434.5 to 436.0 (out)
   * - ``scan_in[8s+7:8s]``, ``scan_out[8s+7:8s]``
     - west, east
     - M4
     - y 204.6 to 212.3 (slice 0), 418.1 to 421.6 (1), 448.9 to 452.3 (2), 658.2 to 665.9 (3)
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - see Power

That makes 2,156 pins on the west edge, 4,172 on the east edge and 83 on the north edge. The 53
reserved bits of each ``out<s>_desc`` are pins too, tied low inside the block.

Clock and insertion delay
-------------------------

``core_clk`` is the block's only fast clock. Its trunk nets run on M6 and M7 at the top and on M5 and
M6 inside a slice. In t16 with r10 it reaches 51,625 registers and 58 SRAM clock pins, those of the
four slices included, and ``apb_pclk`` reaches the top's 328 APB-domain registers. The block has no
clock output and no generated clock.

The parser and the GCM engines are balanced to the block's insertion delay, so the chip needs the
clock arrival at the block's registers. The flat timing check (``make flat-timing``) times the routed
netlists of both levels with their extracted parasitics as one design, and measures the arrival at
every ``core_clk`` register and SRAM from the ``core_clk`` pin. The table gives it in ps at the slow
(SS) and fast (FF) corners with the 5% derates of the constraints. Earliest is the early arrival and
latest the late one, and the spread is the latest minus the earliest late arrival, the way the check
measures skew. The figures are the same in ``func`` and ``shift``.

.. list-table:: Clock arrival, t16 with r10, flat
   :header-rows: 1

   * - Sinks
     - Count
     - SS earliest
     - SS latest
     - SS spread
     - FF earliest
     - FF latest
     - FF spread
   * - every ``core_clk`` register and SRAM
     - 51,683
     - 492
     - 719
     - 153
     - 339
     - 490
     - 103

The arrival at the registers behind each group of ports, its mean, and the arrival of ``apb_pclk``
have not been measured on t16. They come from a query in the same flat set-up that is not part of
the flat timing check.

The specification allows at most 600 ps from the ``core_clk`` pin to any flop or SRAM and 100 ps of
skew, both measured flat. t16 with r10 misses both at the slow corner, where the latest register,
in the key cache of ``u_slice2``, is reached at 719 ps with 153 ps of spread. At the fast corner the
latest insertion is 490 ps, within the limit, but the spread of 103 ps is 3 ps over it. Most of the
spread lies inside the slices. The slice's own tree (r10 after its ECO) reaches its registers 318 to
421 ps after the slice's clock pin with 104 ps of skew at the slow corner, and 212 to 296 ps after it
with 83 ps at the fast corner. Until the block meets the limit, the chip cannot balance its engines
to 600 ps, and the arrival by port group that it would use instead has still to be measured on t16.

Port budgets
------------

Each level has one SDC, and the hand-off gives it written out for each mode. Every budget counts from
the mean clock arrival at the top's own registers of the port's clock, not from the clock pin. The
constraints set each input and output delay against the register nearest that mean, so the timing
counts from that register's own arrival, with the derates of the constraints.

.. list-table:: Reference arrival of the port budgets, t16 sign-off (ps)
   :header-rows: 1

   * - Clock and arrival
     - SS
     - TT
     - FF
   * - ``core_clk``, mean over the top's registers
     - 604
     - 459
     - 378
   * - ``core_clk``, late arrival at the reference register
     - 643
     - 488
     - 402
   * - ``core_clk``, early arrival at the reference register
     - 565
     - 429
     - not reported
   * - ``apb_pclk``, mean over the top's registers
     - 265
     - 209
     - 180
   * - ``apb_pclk``, late arrival at the reference register
     - 282
     - 223
     - 192

The late arrival sets the setup side of a budget and the early arrival the hold side. The sign-off
reports of t16 print no early arrival at the fast corner and none for ``apb_pclk``, so those
figures are not given here.

.. list-table:: Outside delay of each port (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` max, min
     - ``shift`` max, min
   * - ``in<s>_*`` and ``out<s>_ready`` (inputs)
     - ``core_clk``
     - 380, 0
     - 380, 0
   * - ``in<s>_ready`` and ``out<s>_*`` (outputs)
     - ``core_clk``
     - 425, 0
     - 425, 0
   * - APB inputs and outputs
     - ``apb_pclk``
     - 5,000, 0
     - 5,000, 0
   * - ``scan_in[34:0]``
     - ``core_clk``
     - 380, 0
     - 5,000, 0
   * - ``scan_out[34:0]``
     - ``core_clk``
     - 425, 0
     - 5,000, 0
   * - ``scan_in[35]``
     - ``apb_pclk``
     - 380, 0
     - 5,000, 0
   * - ``scan_out[35]``
     - ``apb_pclk``
     - 425, 0
     - 5,000, 0

As an example, at the slow corner a packet input must be stable at its pin 643 + 380 = 1,023 ps after
the ``core_clk`` edge at the block's clock pin, and it must not change until 565 ps after that edge.
A packet output is stable at its pin 643 + 943 - 425 = 1,161 ps after the edge that launched it, and
it does not change until 565 ps after that edge. If the chip's engines stand at 600 ps at the slow
corner, their registers are 43 ps ahead of the reference, and those 43 ps come out of the 380 ps of
an input and the 425 ps of an output.

``core_rst_n`` and ``apb_presetn`` have no budget of this kind. Each reaches only its synchronizer,
within one period of its clock, and has no hold check. ``scan_en`` and ``scan_mode`` are held by case
analysis in both modes (0 in ``func``, 1 in ``shift``), so no path from either is timed. They must
therefore change only while both clocks are stopped, or, for ``scan_mode``, while both resets are
held. The reasons for every exception are in the constraints document.

Resets
------

``core_rst_n`` and ``apb_presetn`` are active low. Each is asserted asynchronously and released
through a two-stage synchronizer on its own clock, and the slices take the core reset two
``core_clk`` cycles later. The two may be asserted and released in any order. Each must be held low
for at least 4 cycles of ``apb_pclk`` and 16 cycles of ``core_clk``, with both clocks running. Both
must be applied after power-up, and again after scan shift, which leaves every register in an
arbitrary state. While ``scan_mode`` is high neither reset has any effect. What each reset does on
its own, and when the block takes packets and APB accesses again, is in the interface specification
(Resets).

No master key is valid after a core reset, so every lookup ends with the ``KEY`` error until software
has loaded a key. Software brings the block up as follows:

#. Write ``CTRL`` and ``VERSION_MASK`` if their reset values do not suit.
#. Write the master key of slot 0 into ``MKEY0`` to ``MKEY7`` and write 0 to ``ROTATE``.
#. Read ``STATUS`` until ``ROT_BUSY`` is 0 and ``SLOT0_VALID`` is 1.
#. Do the same for slot 1 with 1 written to ``ROTATE``.

Scan
----

Every register of the block is on a scan chain except the four flops of the two reset synchronizers.
The chains are stitched in the layout, one clock domain per chain, so no chain needs a lockup latch.
Each slice has eight chains on ``core_clk``, and the top adds three on ``core_clk`` and one on
``apb_pclk``.

.. list-table:: Scan chains (slice r10, top t16)
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Registers per chain
   * - 0 to 31, chain ``k`` of ``u_slice<s>`` as chain ``8s+k``
     - ``scan_in[8s+k]``, ``scan_out[8s+k]``
     - ``core_clk``
     - 1,536 (``k`` = 0, 2, 5) or 1,537 (``k`` = 1, 3, 4, 6, 7)
   * - 32, 33, 34
     - ``scan_in[34:32]``, ``scan_out[34:32]``
     - ``core_clk``
     - 817, 817, 817
   * - 35
     - ``scan_in[35]``, ``scan_out[35]``
     - ``apb_pclk``
     - 326

.. list-table:: Pin settings by mode
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``core_clk``
     - ``apb_pclk``
   * - ``func``
     - 0
     - 0
     - 943 ps (1.06 GHz)
     - 10 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns

Shift runs at 100 MHz on both clocks. One load of the longest chain takes 1,537 cycles, 15.37 us.
Each scan register passes on its inverted output, so a chain of ``n`` registers gives back what was
shifted in ``n`` cycles later, inverted when ``n`` is odd. The tester drives the scan inputs and
strobes the scan outputs at the middle of the 10 ns period, measured from the reference arrival above.
The chain order of each level is written by the flow beside its routed database
(``psp_top_scan_chains.tsv`` and ``psp_slice_scan_chains.tsv``: chain, position, clock and register,
position 0 being the register that ``scan_in`` drives).

A shift simulation of t16's netlist with r10's passes through all 36 chains (release run). No capture mode is constrained or timed, and no test patterns have been generated.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at the slow corner. Its supply pins are M9
straps 1.6 um wide that run over the whole height of the die, 13 of each net. ``VSS`` straps start at
x = 4.2 um and ``VDD`` straps at x = 16.7 um, each every 25 um, and one more ``VDD`` strap lies at x =
308.536 um beside the east edge (x of each strap's west side). The two nets alternate 12.5 um apart,
so the chip's supply points, at a 50 um pitch per net, land on every other strap of their net. The
database also marks the ends of the M1 and M2 rails and of the M6 and M8 straps at the die edge as
pins of the same nets. They are not feed points, and no figure below counts on them.

Below M9 the grid has M8 straps 1.6 um wide running east to west, one of each net every 12.5 um, M7
straps 0.16 um wide between the reserved tracks with one of each net every 5.12 um, M5 and M6 straps
in the band, the channels and the die-edge margins, and M1 and M2 rails. The M7 straps feed each
slice through its supply pins. These are M6 straps across the slice's width, three tracks (0.16 um)
wide between the slice's reserved M6 tracks, with one of each net every 5.12 um, the same pitch as
the top's M7 straps.

The block draws 412.9 mW at the typical corner on the bench's workload (t16 sign-off), about 0.59 A
at 0.70 V. That counts each slice at the 98.98 mW of its own run (r10) and each SRAM at what its
Liberty gives plus the specification's figure (2.0 mW a 256x128, 0.8 mW a 256x34, 1.0 mW a 128x64).
The SRAMs' models are not silicon figures, so the power and the drop are estimates.

Static IR drop is limited to 3% of the supply per net for the block as a whole, shared as 1.0% in a
slice and 2.0% at the top, since the drops of the two levels add. The analysis holds every M9 strap at
the supply over its whole length, so the chip's own drop up to those straps comes on top, out of the
chip's share of its budget.

.. list-table:: Static IR drop, % of 0.70 V
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Run and source
   * - slice
     - 1.0
     - 0.717
     - 0.771
     - r10, sign-off
   * - top, with each slice's current at the top's vias onto its pins
     - 2.0
     - 0.889
     - 1.018
     - t16, the project's IR check
   * - top, as sign-off solves it
     - 2.0
     - 4.22
     - 2.64
     - t16, sign-off
   * - both levels, the sign-off figures added
     - 3.0
     - 4.94
     - 3.41
     - r10 and t16, sign-off

Sign-off joins each slice's whole current to the middle of each of its supply pins, so its figure at
the top includes the drop along those pins from the top's nearest via to that point, and not only
the grid's. The worst drop of t16 lies at that point on both nets, in the middle of ``u_slice1`` on
``VDD`` and of ``u_slice0`` on ``VSS``. That fault of the drop solver is listed among the open items.
The project's own check, which places each slice's current at the top's vias onto its pins and so
stands in for sign-off at the top, reads 0.889% on ``VDD`` and 1.018% on ``VSS`` for t16. With the
slice's 0.717% and 0.771% in r10, the two levels then take 1.61% and 1.79% of the 3%. By sign-off's
figure the top misses its 2.0% on both nets.

Routing over the block
----------------------

The block routes its signals on M2 to M7 (M2 to M6 inside the slices) and uses M8 and M9 for its grid
alone. The chip must place nothing inside the outline. It may route its own buses over the block
only on the reserved M7 tracks, because each of the other M7 tracks may carry the block's wires or
straps, and M8 and M9 over the block are the block's grid.

.. list-table:: Reserved M7 tracks (t16)
   :header-rows: 1

   * - Item
     - Value
   * - direction
     - north to south, over the whole height of the die (0 to 874.800 um)
   * - centres
     - x = 0.016 + 0.256 k um, k = 0 to 1,219 (every fourth M7 track from the first)
   * - number
     - 1,220
   * - width
     - 32 nm, the minimum M7 width
   * - neighbours
     - the M7 tracks 64 nm on either side, used by the block

A chip wire on a reserved track must therefore have the minimum width and lie on the track's centre.
It can change layer only outside the outline, since M6 below and M8 above belong to the block. The
block's database holds a routing obstruction on each reserved track. The project's layout check
counts the block's wire on these tracks. It found none in t14 and none in t16. The block's LEF abstract is written with every layer that the block uses blocked over the
whole outline, M7 included, so these tracks have to be opened in the chip's view of the block before
its router can use them.

No halo around the block has been defined. Inside the slices every fourth M6 track is kept free in
the same way, but M6 lies below the top's own wiring and is not open to the chip.

Hand-off
--------

``make handoff`` gathers the views of both levels under ``build/handoff``, one folder per level, with
a list of the SHA-256 checksums of every file, and reads every view back once. The views of the
release, ``psp_slice`` from r10 after its ECO and ``psp_top`` from t16, pass that read-back, and so do
those of the builds since, the same slice with ``psp_top`` from t17, and r10p with t18 (26 files
each time). Each folder holds:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - routed database
     - the level's final OpenDB database
   * - GDS
     - the level's layout, the top's with the slices' merged in; the SRAMs are black boxes
   * - LEF
     - the abstract, with the outline, the pins and the obstructions
   * - Liberty
     - timing models at the slow, typical and fast corners, the top's built on the slice's own models
   * - netlist
     - the routed Verilog netlist
   * - SPEF
     - one file per corner; the kit's extraction rules hold one process corner, so the three files
       are the same extraction
   * - SDC
     - the level's constraints written out for ``func`` and for ``shift``
   * - pin order
     - every pin with its interface group, edge, layer and position

Paths that pass through an SRAM rest on its typical-only view, so the Liberty models and the timing
of those paths are estimates.

Open items
----------

The design is not signed off. These misses of t16 with r10 touch the chip directly:

- Insertion delay and skew are over their limits, as given under Clock and insertion delay.
- Sign-off times the top on the slice's timing models and meets setup by 9.3 ps at the slow corner
  and hold by 4.2 ps at the fast corner. Inside a slice (r10) setup misses by 23.6 ps at the slow
  corner, from a tag SRAM's read through the tag compare into the miss tracker, and hold misses by
  4.3 ps at the fast corner on one scan link in the hold buffer. Flat timing reads the same two
  misses inside ``u_slice1``. It also reads -3.2 ps of hold at the slow corner at ``scan_in[34]``,
  whose input delay there counts from the mean arrival over every register, the slices' included
  (543 ps, where the capturing register of the top stands at 656 ps).
- By sign-off the top misses its 2.0% of IR drop on both nets, and that figure rests on the drop
  solver's fault described under Power. The slice meets its 1.0%.
- Slew is over its limit on 28 pins of the top at the slow corner, the worst at 0.419 ns against
  0.32 ns, and on 38 to 45 pins of a slice, depending on the corner.
- ``scan_out[34]`` is driven straight from the last register of its chain, with no buffer between.
