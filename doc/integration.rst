Dawlish-PSP integration notes
=============================

The chip takes Dawlish-PSP as one hard block, ``psp_top``, 312.336 um wide and 892.080 um high. From
south to north it holds ``u_slice0`` and ``u_slice1`` (R0), a 54 um band with the key derivation unit,
its two round-key SRAMs and the registers behind APB, then ``u_slice2`` and ``u_slice3`` (MX). Packets of
stream ``s`` enter on the west edge in line with ``u_slice<s>`` and leave on the east edge beside it.
APB comes in on the north edge. The core clock, the core reset, ``scan_en`` and ``scan_mode`` enter on
the west edge at the band, and the scan ports of each slice lie beside that slice's north edge. The
supply is taken on M9.

The figures below come from the top's run t14, which was built and timed on the slice's ECO run r8e.
Each table names the run that made it, and the tables will be replaced when later runs are recorded.
Neither level is signed off yet, and the limits that the block still misses are listed at the end.

Outline and pins
----------------

Every signal pin sits on the die edge, 0.24 um deep and one minimum wire wide. The pin-order file of
each level lists every pin with its edge, layer and position in um.

.. list-table:: Pins of ``psp_top`` (t14)
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``in<s>_*`` and ``in<s>_ready``
     - west
     - M4
     - y 2.3 to 200.7 (stream 0), 216.2 to 414.5 (1), 473.2 to 671.6 (2), 687.1 to 885.5 (3)
   * - ``out<s>_*`` and ``out<s>_ready``
     - east
     - M4
     - y 2.3 to 200.7 (stream 0), 216.1 to 414.6 (1), 473.2 to 671.7 (2), 687.0 to 885.5 (3)
   * - ``apb_*``, with ``apb_pclk`` and ``apb_presetn``
     - north
     - M5
     - x 148.3 to 164.1
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``
     - west
     - M4
     - y 442.188, 442.812, 443.436, 444.060
   * - ``scan_in[35:32]``, ``scan_out[35:32]``
     - west, east
     - M4
     - y 444.5 to 445.7 (in), 443.1 to 444.6 (out)
   * - ``scan_in[8s+7:8s]``, ``scan_out[8s+7:8s]``
     - west, east
     - M4
     - y 204.6 to 212.3 (slice 0), 418.1 to 421.6 (1), 466.1 to 469.6 (2), 675.5 to 683.1 (3)
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - see Power

That makes 2,156 pins on the west edge, 4,172 on the east edge and 83 on the north edge. The 53
reserved bits of each ``out<s>_desc`` are pins too, tied low inside the block.

Clock and insertion delay
-------------------------

``core_clk`` is the block's only fast clock. Its trunk nets run on M6 and M7 at the top and on M5 and
M6 inside a slice, and it reaches 51,614 registers and 58 SRAM clock pins, those of the four slices
included. ``apb_pclk`` reaches the top's 328 APB-domain registers. The block has no clock output and
no generated clock.

The parser and the GCM engines are balanced to the block's insertion delay, so the chip needs the
clock arrival at the registers behind each group of ports. The table gives it from the ``core_clk``
or ``apb_pclk`` pin, in ps, at the slow (SS) and fast (FF) corners with the 5% derates of the
constraints. Earliest is the early arrival and latest the late one, and the spread is the latest
minus the earliest late arrival, the way the flat timing check measures skew. Streams 0 and 3 (the
outer slices) agree to within 1 ps, as do streams 1 and 2, so each pair shares a row.

.. list-table:: Clock arrival by port group, t14 with r8e, flat
   :header-rows: 1

   * - Ports
     - Registers
     - SS earliest
     - SS mean
     - SS latest
     - SS spread
     - FF earliest
     - FF mean
     - FF latest
     - FF spread
   * - ``in<s>_*`` inputs, streams 0 and 3
     - 528
     - 561
     - 620
     - 738
     - 93
     - 385
     - 431
     - 528
     - 86
   * - ``in<s>_*`` inputs, streams 1 and 2
     - 528
     - 586
     - 646
     - 764
     - 92
     - 391
     - 436
     - 534
     - 86
   * - ``out<s>_ready``, streams 0 and 3
     - 986
     - 566
     - 633
     - 729
     - 78
     - 388
     - 438
     - 515
     - 69
   * - ``out<s>_ready``, streams 1 and 2
     - 986
     - 591
     - 659
     - 756
     - 78
     - 393
     - 443
     - 520
     - 69
   * - ``in<s>_ready``, streams 0 and 3
     - 1
     - 572
     - 616
     - 660
     - 1
     - 396
     - 426
     - 457
     - 1
   * - ``in<s>_ready``, streams 1 and 2
     - 1
     - 597
     - 642
     - 687
     - 0
     - 402
     - 432
     - 462
     - 0
   * - ``out<s>_*`` outputs, streams 0 and 3
     - 979
     - 566
     - 633
     - 699
     - 49
     - 388
     - 438
     - 488
     - 42
   * - ``out<s>_*`` outputs, streams 1 and 2
     - 979
     - 591
     - 659
     - 726
     - 48
     - 393
     - 443
     - 493
     - 42
   * - ``scan_in[31:0]``
     - 32
     - 568
     - 647
     - 749
     - 96
     - 390
     - 442
     - 513
     - 65
   * - ``scan_out[31:0]``
     - 32
     - 570
     - 651
     - 798
     - 144
     - 392
     - 447
     - 567
     - 117
   * - ``scan_in[34:32]``, ``scan_out[34:32]``
     - 6
     - 629
     - 680
     - 738
     - 26
     - 389
     - 422
     - 462
     - 22
   * - the top's own ``core_clk`` registers and its two SRAMs
     - 2,444
     - 627
     - 683
     - 750
     - 40
     - 387
     - 424
     - 469
     - 32
   * - every ``core_clk`` register and SRAM
     - 51,672
     - 497
     - 646
     - 872
     - 296
     - 339
     - 439
     - 633
     - 241
   * - every ``apb_pclk`` register, the APB ports and chain 35 included
     - 328
     - 253
     - 275
     - 299
     - 11
     - 173
     - 190
     - 207
     - 11

The whole-block rows are the figures of the flat timing check (``make flat-timing``) on the same
databases. The rows by port group come from a query in the same flat set-up, the routed netlists of
both levels with their extracted parasitics, that collects the registers in the fan-out of each input
group and the fan-in of each output group. That query is not part of ``make flat-timing`` yet.

The specification allows at most 600 ps from the ``core_clk`` pin to any flop or SRAM and 100 ps of
skew, both measured flat. t14 with r8e misses both at the slow corner, where the slices' registers
reach 872 ps, and its latest insertion at the fast corner is 633 ps. Most of the spread lies inside
the slices, whose own tree spreads by 268 ps at the slow corner. Until the block meets the limit, the
chip should balance its engines to the arrival in the table rather than to 600 ps.

Port budgets
------------

Each level has one SDC, and the hand-off gives it written out for each mode. Every budget counts from
the mean clock arrival at the top's own registers of the port's clock, not from the clock pin, since
the constraints set each input and output delay against the register nearest that mean.

.. list-table:: Reference arrival of the port budgets, t14 sign-off (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 683
     - 517
     - 424
   * - ``apb_pclk``
     - 275
     - 219
     - 190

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

As an example, at the slow corner a packet input must be stable at its pin 683 + 380 = 1,063 ps after
the ``core_clk`` edge at the block's clock pin, and at the fast corner it must not change until 424 ps
after that edge. A packet output is stable at its pin 683 + 943 - 425 = 1,201 ps after the edge that
launched it at the slow corner, and it does not change until 424 ps after that edge at the fast
corner. If the chip's engines stand at 600 ps at the slow corner, their registers are 83 ps ahead of
the reference, and those 83 ps come out of the 380 ps of an input and the 425 ps of an output.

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

.. list-table:: Scan chains (slice r8e, top t14)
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
     - 813, 813, 814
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

A shift simulation of t14's netlist with r8e's passes through all 36 chains. No capture mode is
constrained or timed, and no test patterns have been generated.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.63 V at the slow corner. Its supply pins are M9
straps 1.6 um wide that run over the whole height of the die, 13 of each net. ``VSS`` straps start at
x = 4.2 um and ``VDD`` straps at x = 16.7 um, each every 25 um, and one more ``VDD`` strap lies at x =
308.536 um beside the east edge (x of each strap's west side). The two nets alternate 12.5 um apart,
so the chip's supply points, at a 50 um pitch per net, land on every other strap of their net. The
database also marks the ends of the M1 and M2 rails and of the M6 and M8 straps at the die edge as
pins of the same nets. They are not feed points, and no figure below counts on them.

Below M9 the grid has M8 straps of the same width and pitch running east to west, M7 straps 0.16 um
wide between the reserved tracks with one of each net every 10.752 um, M5 and M6 straps in the band,
the channels and the die-edge margins, and M1 and M2 rails. The M7 straps feed each slice through
its supply pins, M6 straps across the slice's width.

The block draws 497.8 mW at the typical corner on the bench's workload (t14 sign-off), about 0.71 A
at 0.70 V. That counts each slice at the 120.1 mW of its own run (r8e) and each SRAM at what its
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
     - 1.28
     - 1.57
     - r8e, sign-off
   * - top, with each slice's current at the top's vias onto its pins
     - 2.0
     - 1.81
     - 1.99
     - t14, the project's IR check
   * - top, as sign-off solves it
     - 2.0
     - 34.07
     - 11.95
     - t14, sign-off
   * - both levels, worst drops added
     - 3.0
     - 3.09
     - 3.56
     - r8e and t14

Sign-off joins each slice's whole current to the middle of each of its one-track supply pins, so its
figure at the top is the drop along those pins, not the grid's. That fault of the drop solver is
listed among the open items, and the project's own check stands in for it. Even so, the slice misses
its share, and the worst drops of the two levels add up to more than 3%.

Routing over the block
----------------------

The block routes its signals on M2 to M7 (M2 to M6 inside the slices) and uses M8 and M9 for its grid
alone. The chip must place nothing inside the outline. It may route its own buses over the block
only on the reserved M7 tracks, because each of the other M7 tracks may carry the block's wires or
straps, and M8 and M9 over the block are the block's grid.

.. list-table:: Reserved M7 tracks (t14)
   :header-rows: 1

   * - Item
     - Value
   * - direction
     - north to south, over the whole height of the die (0 to 892.080 um)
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
block's database holds a routing obstruction on each reserved track, and the project's layout check
finds no wire of the block on any of them (t14). The block's LEF abstract is written with every layer
that the block uses blocked over the whole outline, M7 included, so these tracks have to be opened
in the chip's view of the block before its router can use them.

No halo around the block has been defined. Inside the slices every fourth M6 track is kept free in
the same way, but M6 lies below the top's own wiring and is not open to the chip.

Hand-off
--------

``make handoff`` gathers the views of both levels under ``build/handoff``, one folder per level, with
a list of the SHA-256 checksums of every file. Each folder holds:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - routed database
     - the level's final OpenDB database (``psp_slice`` from r8e, ``psp_top`` from t14)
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

The design is not signed off. These misses of t14 with r8e touch the chip directly:

- Insertion delay and skew are over their limits, as given under Clock and insertion delay.
- Setup at the slow corner misses at the top by 37 ps inside the key derivation, by 23 ps on
  ``in<s>_valid`` and ``out<s>_ready`` of streams 0 and 3, and by 81 ps at ``scan_out[18]`` in the
  functional mode, behind the slice's own ``scan_out[2]``. Inside a slice it misses by 170 ps. Hold
  is met at every corner in sign-off. Flat timing reads -24 ps of hold at the slow corner at
  ``scan_in[34]``, whose input delay there counts from the mean arrival over every register, the
  slices' included.
- The slice misses its 1.0% of IR drop, and the top's sign-off figure rests on the drop solver's
  fault described under Power.
- Slew is over its limit on 28 pins of the top at the slow corner and on 75 to 83 pins of a slice.
