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
when beat 0's lane is in its write phase at edge 7, and the slice bench measures 12 at most.

Slice boundary
~~~~~~~~~~~~~~

Every input of a slice meets a register or a short select before anything else, because the top's
wires to the slices take a large part of the period (timing constraints, Slice budgets).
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

The first estimate was about 6,000 um2 of cells with padding, plus 17,604 um2 of SRAM (twelve 256x128
of 16.72 x 84 um and two 256x34 of 8.93 x 42 um), which at 48% and 1.5:1 is a core of about 272 x 182
um. The flow sizes the core from the placed cell area instead. The first full synthesis gave 8,300 um2
(a 284.7 x 190.1 um core, runs r2 to r7), and r7's global routing needed detours to remove its
overflow. Since r8 the core is sized for 11,100 um2, the cell area with padding that r7 placed. Cells
and SRAMs at 48% then give a core of 299.4 x 198.7 um, in whole rows (2.16 um) and M5 tracks (0.432
um), and a die of 303.7 x 203.0 um with a margin of 2.16 um. Run r10 came to 47.98% and a die of
61,662 um2.

The SRAM pins are all on one edge (M4), so SRAMs face logic channels in pairs. The columns stand on the
south edge of the core, two SRAMs high (168.2 um), and leave a strip of rows 30.5 um deep along the
north edge, under the north pins. The tag SRAMs stand at mid-height. West to east, as the floorplan
script places them on this core:

.. list-table::
   :header-rows: 1

   * - x from the core's west edge (um)
     - Contents
   * - 0 to 66.1
     - input stage, header extraction and check, hash, tracker compare, packet queue
   * - 66.1 to 75.0
     - the two tag SRAMs, bank 0 above bank 1, pins to the west
   * - 75.6 to 92.3
     - hold buffer column 0 (lane 0 above lane 1), pins to the east
   * - 92.3 to 109.7
     - channel A (17.4 um), the write and read registers of bits 0 to 255 of both lanes
   * - 109.7 to 126.4
     - hold buffer column 1, pins to the west
   * - 127.0 to 143.7
     - hold buffer column 2, pins to the east
   * - 143.7 to 161.1
     - channel B (17.4 um), bits 256 to 511
   * - 161.1 to 177.9
     - hold buffer column 3, pins to the west
   * - 178.4 to 195.1
     - key bank 0 (bits 255:128 above 127:0), pins to the east
   * - 195.1 to 216.9
     - channel K (21.7 um), the key read and fill registers and the tracker's key store, under the key
       fill pins
   * - 216.9 to 233.6
     - key bank 1, pins to the west
   * - 233.6 to 299.4
     - read capture, realignment, descriptor build, output register

Each channel leaves at least 14 um of rows between the row halos (1.08 um), so that every row there
gets taps. Any narrower gap between two SRAMs, such as two columns back to back, is closed to
placement. Packet inputs are on the west edge and outputs on the east edge, both on M4. On the north
edge, on M5, the key request pins lie above the west logic, the key fill pins above channel K, and the
clock pin in the middle with the control pins to its west and the event, reset and scan pins to its
east.

Data crosses the SRAM columns on M6 only, because M5 is vertical and the SRAMs block M1 to M4. A
column is 168.2 um high, which is 2,628 M6 tracks, 1,971 after the reserved tracks, about 1,770 after
the straps, and about 1,330 as the global router sees them after the platform's layer adjustment of
0.25. Splitting the hold buffer by bit range keeps the crossing small:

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

The top is a column of the four slices with the logic band in the middle:

.. list-table::
   :header-rows: 1

   * - From south to north
     - Height (um)
   * - ``u_slice0`` (R0)
     - 203.04
   * - plain channel
     - 10.8
   * - ``u_slice1`` (R0)
     - 203.04
   * - logic band
     - 36.72
   * - ``u_slice2`` (MX)
     - 203.04
   * - plain channel
     - 10.8
   * - ``u_slice3`` (MX)
     - 203.04
   * - strip for the APB port buffers
     - 4.32

Die-edge margins of 4.32 um beside the slices make the die 312.336 um wide, and it is 874.80 um high
(273,231 um2). Mirroring slices 2 and 3 turns every slice's north edge, with the clock, key and
control pins, toward the band or toward the channel next to it. The channels are under the 12 um limit
for plain channels, and soft blockages keep the global placer out of them, so that only repeaters and
repair buffers land there. The top's own cells are fenced into the band for global placement.

The band holds the top's cells and its two round-key SRAMs at 50% over its full width. It is sized for
5,000 um2 of the top's own cells, with padding, scan, the tree and repair, the figure that run t5 first
used, plus 722 um2 of SRAM. Over the 312.3 um core that is 36.6 um, or 36.72 um in whole rows. The
band's measured utilization at global route was 36.48% (run t15e, 35.10% without padding), so 50% is
the sizing figure, not a measured one.

The two round-key SRAMs stand at the band's east end, 4.32 um from the die edge, one behind the other
with a 16.4 um channel between them for the far SRAM's registers. Their pins face west, toward the
rest of the band. Beside an SRAM the band has only 15 um of rows, and over it only M6 runs east to
west, so no logic is placed east of them. With the SRAMs in the middle of the band, about 480 of the
band's nets crossed the eastern one and global routing did not converge (run t15).

A mirrored slice has its pins on its south edge, 0.24 um deep. The global router's cells are 0.57 um
squares counted from the die's origin, and a cell that lies wholly inside a slice has no capacity. Each
mirrored slice is therefore raised in steps of 0.192 um (whole M4 and M6 track periods) until its edge
lies 0.05 to 0.40 um into its routing cell. At the 36.72 um band the edges of slices 2 and 3 fell
inside their cells and the router overflowed at their pins (run t15).

Packet pins of stream ``s`` lie on the west and east die edges in line with slice ``s``'s pins. APB is
on the north edge and runs on M7 over slices 3 and 2 to the band. ``core_clk``, ``core_rst_n``,
``scan_en`` and ``scan_mode`` enter on the west edge at the middle of the band, beside the top's own
scan chains. Each slice's chains enter and leave beside its north edge, in the band for slices 1 and 2
and in the channel for slices 0 and 3.

A net that crosses a slice has no row for a repeater over the 203 um between the band and the
channel or the north strip. The top's outputs take the cells' 320 ps slew limit, and its ECO puts
repeaters on every output more than 100 um from its driver, which lands them at the ends of such a
run. The router laid the runs side by side at M7's minimum pitch, and the coupling to the two
neighbours (51 fF on a 246 um run, against 2.7 fF to ground) made most of their slew: in t18 eight
APB read-data repeaters saw 0.32 to 0.46 ns at the slow corner, and 131 cell inputs behind the key
pins of slices 0 and 3 more than 320 ps in flat timing, each bit behind a ``BUFx16f`` in the band
(``runs/t18c_runs_past_slices.rst``).

The top's ECO therefore blocks the M7 track midway between each two reserved tracks over every
slice, so that each run has a free track on each side, and gives every net running more than 40 um
past a slice an LVT ``BUFx16f`` driver. A clock net keeps the tree's double spacing, and over a slice
its one legal track is the blocked one, so each track within three tracks of a clock wire stays open.
In t18d this leaves no slew miss at the top's cells (worst 0.269 ns at the slow corner) and 8 inputs
over 320 ps in flat timing (``runs/t18d_free_tracks.rst``). Seven are key bits into slice 3 at the
end of the longest runs, at most 355 ps. The eighth, slice 0's ``key_req_ready``, has its pin at the
slice's west edge and runs 216 um down the west margin on M3, which the blocked tracks do not cover.
Blocking the tracks before the top's first global route, rather than routing 2,446 nets again in the
ECO, would give the same design with one detailed route.

Clocking
--------

``core_clk`` is the only fast clock. Its insertion delay from the top's pin to any flop or SRAM clock
pin is at most 600 ps, because the parser and the GCM engines are balanced to it, and its skew is at
most 100 ps, both measured flat. The budget splits this between the levels:

.. list-table::
   :header-rows: 1

   * - Part
     - Insertion (ps)
     - Skew (ps)
   * - top trunk, from ``core_clk`` to each slice's clock pin
     - 200
     - the four pins within 10 of each other
   * - slice, from its clock pin to every register and SRAM clock pin
     - 350
     - about 50
   * - margin
     - 50
     -
   * - flat limit
     - 600
     - 100

Trunk nets, those that drive clock buffers or clock gates, run on M5 and M6 in a slice and on M6 and
M7 at the top. The SRAM clock pins are on the register tree at both levels, not on a separate macro
tree.

Slice tree
~~~~~~~~~~

The slice's tree is built by our own script before the flow's tree step, which then only reports. The
tree builder's tree spread the registers from 266 to 646 ps at the slow corner (run r8) and cost
12,116 hold buffers. Ours is built from the sinks up, so that every register and SRAM clock pin sits
behind the same stages, and it is built in this order:

#. Every register and SRAM clock pin on ``core_clk`` is a sink. The registers behind a clock gate are
   cut into clusters of at most 16 within 30 um (width plus height), and each cluster gets its own
   copy of the gate (``ICGx4``, LVT) at its centre, sharing the gate's enable and test enable. The
   other sinks are cut into clusters of at most 20 within 20 um, each with a leaf buffer (``BUFx8``,
   LVT) at its centre. The cuts are made by recursive bisection, which splits first at any gap wider
   than 6 um, so no cluster spans an SRAM column and an SRAM's clock pin joins the registers beside
   it. Gate clusters are allowed more span because small gates cut by the leaf rule left 410 copies
   driving one or two registers (on r9's placement). Run r9 had 162 gates, 858 copies besides them
   and 241 leaf buffers, 1,261 leaf drivers in all.
#. The leaf drivers are grouped the same way, without the gap rule, over four branch levels with the
   smallest fanout that reaches one root (six for r9's 1,261, which gave 211, 36, 6 and 1 buffers).
   The first level is ``BUFx12f`` in LVT. The levels above it are SLVT (``BUFx16f``, and ``BUFx24``
   at the root), because their long wires made LVT stages there slow at the slow corner. The root
   stands at the middle of the slice, and a ``BUFx24`` beside the clock pin on the north edge drives
   it, so that the wire from the pin has a single load. Before repeaters and balancing, every sink is
   six stages from the pin. A driver that would land on an SRAM or its halo goes to the nearer side of
   the column.
#. Every wire from a branch above the first level to one of its loads gets a repeater (``BUFx16f``,
   SLVT) for each 40 um of its length (``CLOCK_TREE_REPEAT_UM``). Global routing of r9, which had
   none, read 116 ps on one of the root's wires, at 347 ps of slew, where the placement estimate had
   40 to 50 ps. Run r10 has 43 repeaters.
#. The tree's cells are legalized, because legalization moved some by up to 19 um (run r9), and the
   tree is balanced from the top down at the slow corner against one target, the 75th percentile of the
   sinks' arrivals. A branch or leaf driver whose sinks arrive on average more than 6 ps early gets a
   small buffer (``BUFx4f``) in front, and a leaf driver more than 20 ps late is made stronger, up to
   ``BUFx16f`` or ``ICGx8DC``. Each level gets two rounds, each followed by legalization. The arrivals
   are estimated with the platform's clock wire estimate (51 ohm/um) rather than M5's own 19 ohm/um,
   because global routing of r9 read the trunk's long wires at about three times the M5 figure. Run r10
   took 160 delay buffers and made 217 leaf drivers stronger.
#. The gate copies multiply the loads on each enable net, which placement's repair did not see, so
   the design is repaired again after the tree.
#. The scan chains were stitched by location before the tree existed, so neighbours on a chain often
   sat on different leaf drivers and each such link needed hold buffers. After the tree the flops of
   each chain are regrouped by leaf driver, the groups of one first-level branch together, each group
   in the order the chain first met it and its flops in their old order. A chain keeps its flops, its
   first flop and its last. In r9 this cut the links between leaf drivers from 8,922 to 1,477 and the
   hold buffers after the tree from 10,293 to 7,028.

The trunk is routed on M5 and M6. Global routing still left a few long runs of the upper branch nets
on M3 and M4 (run r10), and the detailed router followed them, so the ECO on the routed database
moves each such guide up to the clock layer of its direction, with a via stack at each end.

The slice's tree as routed, measured on every register and SRAM clock pin with the extracted
parasitics, before any ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - r9
     - r10
   * - arrivals at the slow corner (ps)
     - at most 350
     - 294 to 435
     - 318 to 421
   * - skew at the slow corner (ps)
     - about 50
     - 141
     - 103
   * - 5th to 95th percentile, slow corner (ps)
     -
     - 309 to 388
     - 329 to 386
   * - arrivals at the fast corner (ps)
     -
     - 204 to 337
     - 211 to 296
   * - skew at the fast corner (ps)
     -
     - 132
     - 85
   * - port registers, largest distance from their mean (ps)
     - 47.15
     - 60.9
     - 60.6
   * - trunk wire below M5
     - none
     - 322 segments, 465 um on 149 nets
     - 310 segments, 312 um on 159 nets

Against r9, the latest sink of r10 is 14 ps earlier and its skew 38 ps smaller, and nine in ten of
its sinks lie within 57 ps. Still, r10's tree misses the slice's budget by 71 ps at its latest sink,
and its skew is twice the slice's share. With the top's 200 ps, its latest sink would reach 621 ps
flat; the measured flat figures are under Top tree, below.

Clock gating
~~~~~~~~~~~~

Synthesis gates the clock in every unit of the slice but the miss tracker: ``psp_hdr_extract``,
``psp_key_cache``, ``psp_pkt_queue``, ``psp_realign``, ``psp_desc_build``, and the input stage,
header check, hash and hold buffer, which synthesis keeps inside ``psp_slice`` because they are small.
Every set of flops that share an enable gets one clock gate (``ICGx1``), and the tree turns it into
copies as above. The size table gives the gates of each unit in run r9. A register that loads every
cycle has no enable and stays on the free clock, as do the SRAM clock pins.

The miss tracker keeps plain enables. Its enables come from the tag SRAMs' reads and the tag compare,
late in the cycle, and nearly all of its registers are written under them. Gated, they missed a
gate's setup by 335 ps (run r4). Every gate pays part of that cost, because a gate copy is clocked
one leaf stage ahead of its registers. An enable gets the cycle less that stage, less the gate's setup
time and the skew between its launching register and the gate.

The test enable of every gate and copy is ``scan_en``, so in scan shift every gate is open.

The top gates its clock in every unit as well (``psp_kdf``, ``psp_key_manager``, ``psp_counters`` and
the logic that synthesis keeps inside ``psp_top``), with the same gate copies under the same tree
builder. Run t17 has 32 gates on ``core_clk``, with 94 copies, and 9 on ``apb_pclk``. Under the
flow's tree builder, gates in every unit of the top had taken hold repair to its buffer limit (8,314
buffers, run t3), and with only the event counters gated their branches came 585 ps after the other
registers at the slow corner (run t6), because that builder balances gated branches coarsely. Runs t7
to t16 had no gate at the top.

Top tree
~~~~~~~~

Since t17 the top's ``core_clk`` tree is built by the slice's script, with the same cluster sizes,
cells and balancing. The top has 855 ungated sinks and 32 gates, so the tree has 197 leaf drivers
under four branch levels of fanout 4 (50, 13, 4 and 1 buffers) and 5 repeaters, and its sinks arrive
at 256 to 280 ps at the slow corner at placement (trial t17a). The flow's tree builder builds the
``apb_pclk`` tree, with the nets below the APB gates listed so that it builds a tree under each gate
too. Three steps of ours set the tree against the slices:

- The slices' clock pins leave the clock net before the tree and hang on a spine of their own after
  it. A root buffer (``BUFx24``, SLVT) stands at the pins' middle in the band, on the net of the
  buffer beside the ``core_clk`` pin, which also drives the register tree's root. It drives the
  pins of slices 1 and 2, 19 um away, and a driver for each of slices 0 and 3, whose pins are 232 um
  away across slices 1 and 2. That wire runs on M7, the only layer free over a slice, to a repeater in
  the channel beside the pin. The flow's tree builder had reached the pins through five to nine
  stages that crossed the band three times (t16).
- Buffers (``BUFx24``) go in front of the earlier slices' clock pins until all four are within 10 ps
  of the latest at the fast corner. Each slice's packet ports are timed against the same registers of
  the top. Balanced at the slow corner instead, the pins came no earlier there (265 against 266 ps)
  and hold repair took 542 buffers against 317 (trials t17b and t17a).
- A chain of delay buffers (``BUFx12f``) goes in front of the register tree's root until the
  registers' mean arrival is a set lead after the slices' clock pins at the fast corner, within
  10 ps. Where the lead is too long, the chain goes in front of the spine instead.

The lead follows from the packet ports, which pass from the top's pins to the slices' pins with no
register between. Their budgets count from the mean clock arrival at the top's registers with a minimum
delay of 0. A slice's input therefore holds only if the top's registers are clocked at least the
input's hold time after the slice's clock pin, and a slice's output holds only if they are clocked no
later than the output's clock-to-output after that pin. The lead is set midway in that window, from the
latest input hold time and the earliest clock-to-output in the slice's fast timing view. The views of
r10 give 156 and 261 ps, which set the lead at 208 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - t16 (the flow's tree)
     - t17a (own tree and spine, trial)
   * - latest slice clock pin, fast corner (ps)
     - 188
     - 156
   * - latest slice clock pin, slow corner (ps)
     - 337
     - 266
   * - buffers in front of the slices' pins
     - 8
     - 12
   * - lead after the slices' pins, fast corner (ps)
     - 195
     - 201
   * - hold buffers after the tree
     - 2,023
     - 317
   * - setup at the end of global route (ps)
     - +0.16
     - +0.43

At t17's tree stage the far pins arrive at 227 ps and the near pins, padded to meet them at the fast
corner, at 265 ps at the slow corner. The far pins' 232 um across a slice has no room for a buffer,
so the trunk stays over its 200 ps share. Flat timing of t18 with r10p, on t17's tree, reads 443.5
to 662.5 ps with 150.6 ps of skew at the slow corner, and 318.3 to 458.2 ps with 93.8 ps at the fast
corner, against 600 and 100 ps (t17 with r10: 437 to 661 ps and 156.6 ps; t16: 492 to 719 ps and
153 ps; t14 with r8e: 497 to 872 ps and 296 ps).

Other clocks and scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_pclk`` (10 ns) is asynchronous to ``core_clk``. All crossings go through ``psp_cdc``: single-bit
toggles and reset indications through two-stage synchronizers, and held data qualified by a toggle.

In scan shift both clocks run at 10 ns. ``scan_mode`` holds the reset synchronizers' outputs inactive
and ``scan_en`` opens the clock gates. Chains are per clock domain, so no lockup latches are needed:
eight per slice and four of the top's own (three ``core_clk``, one ``apb_pclk``).

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The static IR drop limit of 3% per rail is shared out
between the levels, since their drops add: 1.0% in a slice and 2.0% at the top. Sign-off judges the
drop at the typical corner (0.70 V) with the power of the bench's workload. The SRAMs draw 2.0 mW
(256x128), 0.8 mW (256x34) and 1.0 mW (128x64) on top of what their own Liberty gives, so the figure
is on the safe side by that amount.

Every fourth M6 track in a slice, and every fourth M7 track at the top, is reserved, counted from the
first track of the layer's grid. A strap on those layers fills the three tracks between two reserved
ones, 0.16 um. VSS and VDD straps alternate every 10 reserved-track periods, so each net has a strap
every 20 periods (5.12 um). In each period of 80 tracks, 20 are reserved and 6 carry straps, which
leaves 54 (67.5%) for signals.

Slice grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - One strap of each net every (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - vertical straps over the rows and across the SRAMs, onto the SRAMs' M4 supply bars
   * - M6
     - 0.16
     - 5.12
     - horizontal straps between the reserved tracks, the slice's supply pins

The M6 pitch of 20 reserved-track periods is close to the 5.4 um of the M5 straps. Each crossing of an
M6 and an M5 strap of one net has four cuts, two on each outer track of the M6 strap. The first period
takes VSS, because the VDD M5 straps start above it. The SRAM grid's halo (0.54 um) is half the rows'
halo, so that the first row beside an SRAM gets its vias from the core grid. With equal halos that row
had no strap over its width, and in run r8e the slice's worst VSS drop was in such a row.

The M6 straps are as wide as the reserved tracks allow because of one stretch of the supply path that
neither level's figure counts. The slice's check holds its supply pins at the supply over their whole
length, and the top's check ends at its vias onto them, so the drop along an M6 strap between two of
the top's M7 vias falls between the two. At r10's 99.0 mW (141 mA at 0.70 V), each of a net's 39
straps carries about 3.6 mA, or 12 uA per um of its length. The drop at the middle between two vias
is then:

.. list-table::
   :header-rows: 1

   * - M6 strap
     - Distance between the top's vias (um)
     - Resistance between them (ohm)
     - Drop at the middle
   * - one track, 0.032 um (r8 under t14's grid)
     - 10.75
     - 128
     - 2.1 mV, 0.30%
   * - three tracks, 0.16 um, under the top's grid now
     - 5.12
     - 12
     - 0.09 mV, 0.013%

The rest of the slice's 1.0% is the drop from the M6 straps through M5 and the rails to the cells and
the SRAMs' pins, which the slice's own figure measures. Run r10 read 0.72% on ``VDD`` and 0.76% on
``VSS`` at sign-off.

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - One strap of each net every (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails in the band, the channels and the die-edge margins
   * - M5
     - 0.12
     - about 5.4
     - vertical, beside the slices, with the first and last pair over the middle of the margins' rows
   * - M6
     - 0.288
     - 5.4
     - horizontal, beside the slices
   * - M7
     - 0.16
     - 5.12
     - vertical over the whole die, between the reserved tracks, onto the slices' M6 pins
   * - M8
     - 1.6
     - 12.5
     - horizontal over the whole die
   * - M9
     - 1.6
     - 25
     - vertical over the whole die, the top's supply pins

The M5 and M6 straps stop at the slices, which use those layers. A die-edge margin that the M7
pattern misses for a net gets a strap of that net at the free slot nearest its middle, so that no
repair strap lands on a reserved track. The pattern's last VDD strap on M9 stands 20 um from the east
edge, so one more stands beside that edge. The connections above M6 set their cut pitch (0.078 um
for the vias from M6 to M7 and from M7 to M8, 0.114 um from M8 to M9), since pdngen's default arrays
stand closer than the deck allows.

The top's 2.0% covers the path from M9 down to the slices' pins and to the band's cells. The M7 straps
take the slice's pattern, one of each net every 5.12 um, which also sets the distance between the top's
vias on a slice's M6 strap (Slice grid). M8 carries no signals, so its straps stand 12.5 um apart for
each net, and an M7 strap carries its current at most about 6 um to an M8 strap of its net. The drop
along a strap between two feeds grows with the square of their distance, so each halving quarters that
layer's share. The M9 straps stand 25 um apart for each net, so that the chip's supply points, at a 50
um pitch per net, land on every other strap of their net. The project's own drop check, with each
slice's current at the top's vias onto its pins, measured the effect of each pitch on t14's routed
database with t14's power (run t15, estimates):

.. list-table::
   :header-rows: 1

   * - Grid
     - ``VDD`` (%)
     - ``VSS`` (%)
   * - t14 as built, M7 every 10.75 um, M8 every 25 um
     - 1.81
     - 1.99
   * - M7 every 5.12 um
     - 1.20
     - 1.46
   * - M7 every 10.24 um, M8 every 12.5 um
     - 1.06
     - 1.20
   * - M7 every 5.12 um, M8 every 12.5 um (the grid now)
     - 0.81
     - 0.91
   * - the grid now on the band at 50%, at global route (t15e)
     - 0.88
     - 1.01

The worst drop in each is on ``VSS`` in the band, in the channel between the round-key SRAMs or at
their vias. With r10's 0.76% on ``VSS`` in the slice, the two levels come to about 1.8% of the 3%,
though no top has been built on r10's views yet.

The denser M7 straps cost M7 over the slices, where the top's signals have no other layer and the key
broadcast to slices 0 and 3 crosses the next slice. The global router already counts the reserved
tracks and the straps as obstructions, so M7's layer adjustment is 0.15 in place of the platform's
0.25. At 0.25 a short global route of the band at 50% overflowed by 797 over slice 1, and at 0.15 it
had no overflow (run t15).

Sign-off holds every M9 strap at the supply over its whole length, so the drop from the chip's supply
points along M9 is not in the top's figure and comes out of the chip's share. Sign-off also joins each
slice's whole current to the middle of each of the slice's supply pins, so at the top the project's
own check stands beside its figure (integration notes, Power).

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

Flops and clock buffers are LVT, except the slice's trunk above its first branch level, which is
SLVT. Synthesis and repair may use LVT, RVT and SLVT. SLVT is allowed on at most 28% of the instances
of each level, counted by the project's own script, and run r10 has 14.6%.
