Dawlish-PSP implementation plan
===============================

Dawlish-PSP is the receive PSP framing engine of a 1.6 Tb/s NIC. It sits between the packet parser and
the AES-GCM engines and carries four 400 Gb/s streams, one per slice. A slice checks each packet's PSP
header, looks its SPI up in a two-bank key cache, holds the packet while the key is found, and sends it
on realigned, with a crypto descriptor beside the first beat. The top derives the keys that slices miss,
by AES-CMAC from one of two master keys, and broadcasts each key to all four slices.

The block is built on ASAP7 and closed at 943 ps (1.06 GHz) at the slow corner (SS, 0.63 V, 100 C),
with the NIC's manufacturability rules applied on top of the stock kit. Two levels are hardened:
``psp_slice``, used four times, and ``psp_top``. What is seen at the ports and registers is in the
interface specification; this document gives the structure, the sizes and the margins behind it.

Slice
-----

A packet enters at the west edge, is written into the hold buffer while its header is checked and its
SPI looked up, and leaves at the east edge in arrival order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``psp_in_stage``
     - input register, beat count, back-pressure
   * - ``psp_hdr_extract``
     - the 16-byte header and 8-byte cookie from a two-beat window at the PSP offset, by a
       logarithmic byte shifter in two stages
   * - ``psp_hdr_check``
     - version, fixed bit, extension length, cookie, crypt offset and window checks, and the error code
   * - ``psp_spi_hash``
     - the two CRC-8 indices of the SPI, one per bank
   * - ``psp_key_cache``
     - two banks, each a 256x34 tag SRAM (SPI, valid, generation) and two 256x128 key SRAMs; the
       tag compare uses the SRAM's read data in its read cycle
   * - ``psp_miss_tracker``
     - ``TRACKER_DEPTH`` entries of SPI, generation, state, waiting count and key; a new miss is
       compared with every entry and merged or allocated in one cycle
   * - ``psp_pkt_queue``
     - a narrow record per packet in flight, 64 entries
   * - ``psp_hold_buffer``
     - 32 KB in eight 256x128 SRAMs as a ring of beats in two lanes
   * - ``psp_realign``
     - the 0 to 15 byte shift, two stages
   * - ``psp_desc_build``
     - the descriptor and the output register

Hold buffer schedule
~~~~~~~~~~~~~~~~~~~~

Beat ``k`` of the stream goes to lane ``k mod 2``, whatever the packet boundaries. A lane is four SRAMs
side by side (512 bits) with its own row pointer. Each lane writes on one phase of a two-cycle frame and
reads on the other, and the two lanes use opposite phases. Because consecutive beats alternate lanes,
a beat waits at most one cycle in its lane's staging register, and one beat a cycle goes in and one
comes out at any packet length. The first plan paired beats 0 and 1 of a packet in one row and lost
line rate on packets of an odd number of beats (129 to 164 bytes ran at about 324 Gb/s); the ring of
beats removes that.

The buffer holds 512 beats. It is not what limits the slice. The packet queue is.

Packet queue depth
~~~~~~~~~~~~~~~~~~

A minimum-size packet (74 bytes, two beats) arrives every 2.08 cycles at 400 Gb/s. A miss with an idle
top takes about 62 cycles from queue entry to departure (request, arbitration, 56 cycles of derivation,
broadcast, tracker capture and the head's key select), so 31 packets pile up behind it. With one
derivation ahead of it the round trip is about 118 cycles, or 57 packets. The queue has 64 entries,
which covers that with 7 to spare, and 57 packets of two beats use 114 of the buffer's 512 beats.

Hit latency
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - beat 0 in the input register
   * - 1
     - beat 1 in; beat 0 written to lane 0
   * - 2, 3
     - header extraction, two stages
   * - 4
     - check and hash registered; they drive the tag SRAM address
   * - 5
     - tag SRAMs sample the address; the compare uses their data in the same cycle
   * - 6
     - outcome registered into the packet queue
   * - 7
     - hold-buffer and key SRAMs sample the head packet's read address
   * - 8
     - read data registered (218 ps after the edge, 240 ps with the 10% derate of a typical-only view)
   * - 9, 10
     - realignment, two stages; IV and descriptor fields
   * - 11
     - output register: first beat out

The GCM side takes the first beat at edge 12, so the latency by handshake is 12 cycles against the
limit of 13, and one stage is left for the floorplan. In the RTL the hit path takes 11 cycles, or 12
when beat 0's lane is in its write phase at edge 7; the slice bench measures 12 at most.

Slice boundary
~~~~~~~~~~~~~~

Every input of a slice meets a register or a short select before anything else, because the top's
wires to the slices take a large part of the period (the budgets are in the constraints document).
The key broadcast is registered at the pins, so the fill engine starts one cycle after the broadcast
arrives. ``out_ready`` is the hardest input: it arrives 430 ps into the cycle and would stall over a
thousand output and pipeline flops. A skid buffer behind the output register lets the pipeline advance
on a registered ready, so ``out_ready`` only selects whether the output register holds or loads and
whether the skid register empties. The skid costs about 1,000 flops and no cycle of latency.

Cache rules
~~~~~~~~~~~

These rules keep the cache, the tracker and the packets consistent. The protocol models check them.

- An index is pinned from the cycle its lookup address is registered until the packet that hit it
  leaves, stalls included. When the outcome is registered, only the hit bank's place stays pinned; a
  miss releases both. A fill never overwrites a pinned entry, and skips when both places are pinned.
- Every lookup carries the generation of its slot at lookup time. The tracker and the top merge on SPI
  and generation, and a slice writes a fill into the cache only at the current generation.
- A tracker entry is freed only after its key has come, its last packet has left, and its cache write is
  visible to every later lookup.
- The top derives each request with the key copy of the request's own generation, so a rotation never
  leaves a queued request unanswered. A rotation starts only when no slice or top queue holds the
  generation whose copy it overwrites (``sts_gen_busy`` from each slice).

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``psp_apb_regs``
     - APB slave, master-key staging and the register decode
   * - ``psp_cdc``
     - toggle handshakes between ``apb_pclk`` and ``core_clk``
   * - ``psp_key_manager``
     - configuration, status and rotation; key expansion with its own four S-boxes into the round-key
       SRAMs (two 128x64); K1 computed in the round unit
   * - ``psp_kdf``
     - one AES-256 round unit, one round every two cycles
   * - ``psp_miss_arbiter``
     - round-robin over the slices' requests into a merging queue
   * - ``psp_key_bcast``
     - the broadcast register that drives all slices
   * - ``psp_counters``
     - packet, hit, miss and error counts per slice, derivations and rotations

Key rate
~~~~~~~~

One AES-256 block is 14 rounds at two cycles each, 28 cycles. A derived key is two CMAC blocks, and
because each message is one complete block, each costs one AES encryption. So the top returns a key
every 56 cycles, and the four slices share that rate. A rotation costs one more block, for
``K1 = dbl(AES(K, 0))``.

Size
----

The requirements estimate 27,000 instances a slice and 18,000 of the top's own. The top synthesizes to
about 18,600 cells, as estimated, but a slice to about 59,000 at ``TRACKER_DEPTH`` 4, the smallest
allowed, because of its 512-bit datapath: the hold buffer's staging registers, the realigner, the
descriptor build and the packet queue's records are all scan flops, with their multiplexers. The
planned slice size is therefore about 64,000 cells by the sign-off command's count, which also counts
what scan and the tree add, and the locked ``cells`` of the slice is twice that. The block then holds
about 4 x 64,000 + 18,600 cells before tree and repair buffers, against the requirements' 126,000.
Neither the function nor the datapath width is cut to meet the first estimate.

Synthesis of run r9 (clock gates in every unit but the miss tracker), by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
   * - ``psp_desc_build``
     - 15,408
     - 2,401
     - 3
     - 1,894
   * - ``psp_pkt_queue``
     - 12,895
     - 3,190
     - 134
     - 1,829
   * - ``psp_realign``
     - 11,008
     - 2,380
     - 5
     - 1,473
   * - ``psp_miss_tracker``
     - 7,489
     - 1,298
     - 0
     - 929
   * - input stage, header check, hash and hold buffer
     - 6,951
     - 2,366
     - 10
     - 1,023
   * - ``psp_hdr_extract``
     - 3,041
     - 283
     - 2
     - 329
   * - ``psp_key_cache``
     - 2,146
     - 414
     - 8
     - 290
   * - slice, with its 14 SRAMs
     - 58,952
     - 12,332
     - 162
     - 7,767

The three units of the 512-bit datapath hold two thirds of the cells. Without clock gates (runs r5 to
r8) the slice had 66,422 cells, about 10,500 of them enable multiplexers.

Floorplan
---------

Utilization is standard cells and the level's own SRAMs over the area they are placed in: the whole core
of a slice, and the logic band of the top (the plain channels between slices carry only repeaters and
routing). It starts at 48% for the slice and 50% for the top.

Slice
~~~~~

The first estimate is about 6,000 um2 of cells with padding, plus 17,604 um2 of SRAM (twelve 256x128 of
16.72 x 84 um and two 256x34 of 8.93 x 42 um). At 48% that is a core of about 49,000 um2, or 272 x 182
um at 1.5:1. The flow sizes the core from the measured cell area instead: 8,300 um2 from the first
full synthesis (a 284.7 x 190.1 um core, runs r2 to r7), and 11,100 um2 since run r7 placed its cells,
without clock gates on the lookup side, at 53% (a 299.4 x 198.7 um core). The SRAM pins are all on one
edge (M4), so SRAMs face logic channels in pairs. West to east, at the first estimate:

.. list-table::
   :header-rows: 1

   * - x (um)
     - Contents
   * - 0 to 44
     - input stage, header extraction and check, hash, tracker compare, packet queue
   * - 44 to 55
     - the two tag SRAMs, stacked, facing west
   * - 55 to 175
     - hold buffer: four columns of two 256x128 (lane 0 above lane 1). Columns 0 and 1 face channel A,
       which holds the write and read registers of bits 0 to 255 of both lanes. Columns 2 and 3 face
       channel B, bits 256 to 511. Channels about 14 um
   * - 175 to 228
     - key SRAMs, bank 0's column and bank 1's column facing channel K between them, which holds the key
       read and fill registers and the tracker's key store, under the key fill pins
   * - 228 to 272
     - read capture, realignment, descriptor build, output register

Data crosses the SRAM columns on M6 only, because M5 is vertical and the SRAMs block M1 to M4. A column of
two SRAMs is 168 um high: 2,625 M6 tracks, 1,969 after the reserved tracks, about 1,800 after the
straps, and about 1,350 as the global router sees them after the layer adjustment of 0.25. Splitting
the hold buffer by bit range keeps the crossing small:

.. list-table::
   :header-rows: 1

   * - Column
     - Signals crossing on M6
     - Bits
   * - hold buffer 0
     - write data to channel A and to channel B, control
     - about 570
   * - hold buffer 1 and 2
     - write data to channel B, read data from channel A, control
     - about 570
   * - hold buffer 3
     - read data from channels A and B, control
     - about 570
   * - key columns
     - read data (512), the key read from channel K (256), control
     - about 830

Top
~~~

From south to north: ``u_slice0`` (R0), a plain channel, ``u_slice1`` (R0), the logic band, ``u_slice2``
(MX), a plain channel, ``u_slice3`` (MX). Mirroring slices 2 and 3 turns every slice's north edge, with
the clock, key and control pins, toward the band or toward the channel next to it. The band holds about
4,000 um2 of the top's cells and 722 um2 of SRAM; at 50% over a 280 um wide core it is about 34 um high
(36.72 um as built, for 5,000 um2 of cells). The two round-key SRAMs stand at the band's east end with
their pins toward the rest of it: beside an SRAM the band has only 15 um of rows, and with the SRAMs in
the middle the nets crossing the eastern one overflowed in global routing (run t15).
Four slices of 182 um, two channels of at most 12 um and the band give a die of about 280 x 790 um.
Packet pins of stream ``s`` lie on the west and east die edges in line with slice ``s``'s pins. APB is on
the north edge and runs on M7 over slices 3 and 2 to the band. ``core_clk`` and ``core_rst_n`` enter on
the west edge at the band.

Clocking
--------

``core_clk`` is the only fast clock. Its insertion delay from the top's pin to any flop or SRAM clock
pin is at most 600 ps, because the parser and the GCM engines are balanced to it, and its skew is at
most 100 ps, both measured flat. The budget is 200 ps for the top's trunk to the slices' clock pins,
350 ps from a slice's pin to its sinks with about 50 ps of skew, and 50 ps of margin. Trunk nets, those
that drive clock buffers or clock gates, run on M5 and M6 in a slice and on M6 and M7 at the top.

The slice's tree is built by our own script from the sinks up, not by the tree builder, whose tree
spread the registers from 266 to 646 ps at the slow corner (run r8) and cost 12,116 hold buffers:

- Every register and SRAM clock pin is a sink. Sinks are cut into local clusters of at most 20, at
  most 20 um across (width plus height), by recursive bisection that splits first at any gap wider
  than 6 um, so no cluster spans an SRAM column. An SRAM's clock pin joins the cluster of the
  registers beside it, at the same depth.
- Each cluster has one leaf driver: a buffer (``BUFx8``) for ungated registers and SRAMs, or a copy of
  the clock gate (``ICGx4``) for the registers of one enable. Synthesis gives one gate to each enable,
  and a group can spread over the whole slice, so the gate is cloned by placement, one copy for each
  cluster of at most 16 of its registers within 30 um, and each copy sits at its cluster's centre
  like a leaf buffer.
- The leaf drivers are grouped in the same way over four branch levels, with the fanout that four
  levels need (six for 1,261 leaf drivers), up to one root at the middle of the slice, and a buffer
  beside the clock pin drives the root. Every sink is behind the same six stages. Branch wires may
  cross SRAM columns on M5 and M6. The three levels above the first are SLVT, because their long
  wires made each LVT stage 55 to 65 ps at the slow corner.
- The levels are then balanced from the top down, and the leaf drivers last, against one target,
  the 75th percentile of the sinks' arrivals at the slow corner: an early branch gets a small buffer
  in front, a late leaf driver a stronger cell.
- The scan chains, stitched by location before the tree, are then regrouped by leaf driver within
  each chain, so that few shift paths cross between leaves.

The enables of the miss tracker come from the tag SRAMs' reads and compares, late in the cycle; they
missed a gate's setup by 335 ps (run r4), so the miss tracker keeps plain enables; nearly all of its
registers are written under those enables. Every other unit is gated. A gate copy is clocked one
leaf stage ahead of its registers, so an enable has the cycle less that stage, the gate's setup
(53 to 105 ps at the slow corner) and the skew between the launching register and the gate.

``apb_pclk`` (10 ns) is asynchronous to ``core_clk``. All crossings go through ``psp_cdc``: single-bit
toggles and reset indications through two-stage synchronizers, and held data qualified by a toggle.


In scan shift both clocks run at 10 ns. ``scan_mode`` holds the reset synchronizers' outputs inactive
and ``scan_en`` opens the clock gates. Chains are per clock domain, so no lockup latches are needed:
eight per slice and four of the top's own (three ``core_clk``, one ``apb_pclk``).

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps in a slice with supply pins on M6, and M7 straps over the
slices, then M8 and M9, at the top. A slice's M6 strap fills the three tracks between two reserved
tracks (0.16 um), because it carries the slice's current along its length between the top's M7 vias; a
one-track strap put about 128 ohm between two such vias, and a three-track one has about 26. VDD and VSS
straps alternate, one of each net every 5.12 um (20 reserved-track periods), and each crossing with an
M5 strap has four cuts. The rows beside an SRAM get their vias from the core grid, whose halo around the
SRAMs (0.54 um) is half the rows' halo. The chip's supply points are modelled on M9 at a 50 um pitch per
rail.

The static IR drop limit of 3% per rail is shared out between the levels, since their drops add: 1.0%
in a slice and 2.0% at the top. For IR the SRAMs draw 2.0 mW (256x128), 0.8 mW (256x34) and 1.0 mW
(128x64) on top of what their own Liberty gives, so the figure is on the safe side by that amount.

Manufacturability rules
-----------------------

The rules come from the yield team after the last NIC's pin-access losses, plus tracks that the chip
needs over the block for its own buses. They are applied by script on the installed kit at build time
and only restrict, so the stock decks still apply.

- One site of placement padding on each side of every cell master with five or more signal pins. The
  masters are found by query and the padding is set before every legalization, scan flops included.
- Every fourth M6 track in the slices, and every fourth M7 track at the top, kept free of any wire by
  routing obstructions, with the straps placed between them.
- Clock trunk nets on M5 and M6 in the slices and on M6 and M7 at the top.

A script on each routed database reports zero wire on the reserved tracks, no trunk below its layers,
and padding on every qualifying cell.

Threshold voltage
-----------------

Flops and clock buffers are LVT. SLVT is allowed on at most 28% of the instances of each level, counted
by the project's own script. RVT is used for leakage recovery.
