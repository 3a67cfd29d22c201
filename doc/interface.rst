Dawlish-PSP interface specification
===================================

Dawlish-PSP takes four 512-bit receive streams from the packet parser, checks the PSP header of every
packet, finds the packet's derived key, and hands the packet to the AES-GCM engines with a 512-bit
crypto descriptor beside its first beat. Each stream has its own slice (``psp_slice``). The top
(``psp_top``) derives keys that a slice does not hold, from one of two master keys, and holds the
registers behind APB.

This document states what is seen at the ports and registers. It is the reference for the testbenches
and the reference model. Sizes and the reasons behind them are in the implementation plan.

Conventions
-----------

A byte of a packet is numbered from 0 at the first byte on the wire. In a 512-bit data beat, packet byte
``64*k + i`` of beat ``k`` is carried on bits ``[8*i+7 : 8*i]``. Multi-byte header fields, SPI, IV,
cookie and keys are big-endian numbers: the first byte on the wire is the most significant. A key is a
256-bit number whose first byte is bits ``[255:248]``.

All core-domain ports are sampled and driven on the rising edge of ``core_clk``. Every output of a
slice and of the top is driven from a register, with no combinational path from an input. The
exceptions are the reserved descriptor bits of the top's ``out<s>_desc``, which are tied to 0 at the
top, and ``scan_out``, described below.

A time given in cycles counts rising edges of ``core_clk``, unless ``apb_pclk`` is named. Lengths,
offsets and shifts are in bytes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Function
   * - ``core_clk``
     - clock, 943 ps (1.06 GHz)
     - packet streams, key derivation, all core-domain registers
   * - ``apb_pclk``
     - clock, 10 ns, asynchronous to ``core_clk``
     - APB interface and master-key staging
   * - ``core_rst_n``
     - input of the top, active low
     - asserted asynchronously, released through a synchronizer into ``core_clk``
   * - ``apb_presetn``
     - input of the top, active low
     - asserted asynchronously, released through a synchronizer into ``apb_pclk``
   * - ``rst_n``
     - input of a slice, active low
     - synchronous to ``core_clk``, driven by the top from ``core_rst_n`` through two pipeline registers

In functional mode ``core_clk`` must run at least three times as fast as ``apb_pclk``, because the
handshakes between the clocks count on the core seeing each APB-side change within one APB cycle.

In scan shift (mode ``shift``) both clocks run at 10 ns, ``scan_mode`` is high and holds every internal
reset inactive, and ``scan_en`` opens every clock gate and selects the scan path of every scan flop.
In functional mode ``scan_mode`` and ``scan_en`` are low.

In functional mode ``scan_in`` is ignored, and ``scan_out`` carries no information (the RTL drives it
low, the layout drives it from the last register of each chain). In ``shift`` a chain of ``n``
registers gives back its input ``n`` cycles later, inverted when ``n`` is odd, because each scan
register passes on its inverted output. The chain lengths come from the layout and are listed in the
integration notes.

Top ports
---------

``s`` is the stream number, 0 to 3. The packet ports of stream ``s`` are the slice ports of
``u_slice<s>`` with ``s`` after ``in`` or ``out``; the top adds no register between them.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and reset
   * - ``apb_pclk``, ``apb_presetn``
     - in
     - 1
     - APB clock and reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control (AMBA APB protocol, with wait states and error response)
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits ``[1:0]`` are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - transfer end and error response
   * - ``in<s>_valid``, ``in<s>_ready``, ``in<s>_data``, ``in<s>_sop``, ``in<s>_eop``, ``in<s>_empty``, ``in<s>_psp_offset``
     - 
     - 
     - packet input of stream ``s``, as the slice's ``in_*``
   * - ``out<s>_valid``, ``out<s>_ready``, ``out<s>_data``, ``out<s>_sop``, ``out<s>_eop``, ``out<s>_empty``, ``out<s>_desc``
     - 
     - 
     - packet output of stream ``s``, as the slice's ``out_*``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - scan chains: bits ``8s+7`` to ``8s`` are the chains of ``u_slice<s>``, bits 32 to 34 the top's
       own ``core_clk`` chains, bit 35 its ``apb_pclk`` chain. The RTL drives ``scan_out`` low; the
       chains are stitched in the layout.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - input handshake; a beat moves in a cycle where both are high
   * - ``in_data``
     - in
     - 512
     - packet bytes
   * - ``in_sop``, ``in_eop``
     - in
     - 1
     - first and last beat of a packet
   * - ``in_empty``
     - in
     - 6
     - number of unused bytes at the top of the last beat (bytes ``64 - in_empty`` to 63); read with ``in_eop``
   * - ``in_psp_offset``
     - in
     - 7
     - byte offset of the PSP header in the packet; read with ``in_sop``
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - output handshake
   * - ``out_data``, ``out_sop``, ``out_eop``, ``out_empty``
     - out
     - 512, 1, 1, 6
     - realigned packet, as the input fields
   * - ``out_desc``
     - out
     - 512
     - crypto descriptor of the packet (see Descriptor)
   * - ``key_req_valid``, ``key_req_ready``
     - out, in
     - 1
     - key request handshake
   * - ``key_req_spi``, ``key_req_gen``
     - out
     - 32, 1
     - SPI and master-key generation of the request
   * - ``key_fill_valid``
     - in
     - 1
     - one-cycle key broadcast; never back-pressured
   * - ``key_fill_spi``, ``key_fill_gen``, ``key_fill_err``, ``key_fill_key``
     - in
     - 32, 1, 1, 256
     - SPI, generation, error flag and derived key of the broadcast
   * - ``cfg_slot_gen``, ``cfg_slot_valid``
     - in
     - 2, 2
     - current generation and key-valid bit of master-key slots 1 and 0 (bit ``k`` for slot ``k``)
   * - ``cfg_version_mask``
     - in
     - 16
     - PSP versions accepted (bit ``v`` accepts version ``v``)
   * - ``cfg_cookie_allowed``, ``cfg_cookie_required``
     - in
     - 1
     - virtualization cookie rules (see Header checks)
   * - ``evt_packet``, ``evt_hit``, ``evt_miss``, ``evt_error``
     - out
     - 1
     - one-cycle event pulses for the top's counters
   * - ``sts_gen_busy``
     - out
     - 2
     - bit ``k``: the slice still holds state of slot ``k`` at its non-current generation
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - as at the top; ``scan_mode`` high also holds the slice's reset inactive
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - the slice's scan chains

A change of ``cfg_version_mask``, ``cfg_cookie_allowed`` or ``cfg_cookie_required`` applies to packets
whose first beat moves in one or more cycles later; earlier packets see the old or the new value.

Parameter ``TRACKER_DEPTH`` of ``psp_slice`` sets the number of miss tracker entries, a power of two
from 4 to 16, 4 by default. The top instantiates the slices without overriding it.

Packet streams
--------------

A beat moves in a cycle where valid and ready are both high. The parser may change ``in_valid`` in any
cycle. ``in_ready`` never depends on ``in_valid`` in the same cycle. The parser delivers well-formed
packets: the first beat has ``in_sop``, the last ``in_eop`` (one beat may have both), and no beat lies
outside a packet. A packet is at most 9,728 bytes (152 beats). The slice's behaviour for other input is
not specified. The slice reads ``in_data``, ``in_sop``, ``in_eop``, ``in_empty`` and ``in_psp_offset``
only in a cycle in which a beat moves, so in any other cycle they may hold anything.

On the output side, once ``out_valid`` is high it stays high, and every ``out_*`` field stays stable,
until the beat moves. ``out_ready`` may change in any cycle and may depend on ``out_valid``.
``out_valid`` may be low between the beats of a packet. While ``out_valid`` is low,
``out_data``, ``out_sop``, ``out_eop``, ``out_empty`` and ``out_desc`` are zero. ``out_empty`` is zero on
every beat but the last, and the unused bytes of the last beat are zero. Input bytes past ``in_empty``
may hold anything. ``out_desc`` carries the packet's descriptor, unchanged, on every beat of the
packet. Packets leave a slice in the order in which they arrived.

PSP header
----------

The PSP header starts at byte ``p = in_psp_offset`` and is 16 bytes long, followed by an 8-byte
virtualization cookie when bit V is set.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - ``p``
     - Next Header
   * - ``p+1``
     - Hdr Ext Len, in 8-byte units after the first 8 bytes
   * - ``p+2``
     - bits 7:6 reserved, bits 5:0 Crypt Offset in 4-byte units, counted from byte ``p+16``
   * - ``p+3``
     - bit 7 S, bit 6 D, bits 5:2 Version, bit 1 V (cookie present), bit 0 always 1
   * - ``p+4`` to ``p+7``
     - SPI
   * - ``p+8`` to ``p+15``
     - IV
   * - ``p+16`` to ``p+23``
     - virtualization cookie, when V is 1

The encrypted region starts at byte ``e = p + 16 + 4 * CryptOffset``. The last 16 bytes of the packet are
the ICV.

Header checks
-------------

Each packet gets one error code, the first in this table that applies. Let ``L`` be the packet length in
bytes and ``h = p + 16 + 8*V`` the end of the header and cookie.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Condition
   * - 0
     - ``OK``
     - none of the below
   * - 1
     - ``WINDOW``
     - ``p > 112``, or V is 1 and ``p > 104`` (the header and cookie do not end within the first two beats)
   * - 2
     - ``SHORT``
     - ``L < h``
   * - 3
     - ``VERSION``
     - bit Version of ``cfg_version_mask`` is 0
   * - 4
     - ``FIXED``
     - bit 0 of byte ``p+3`` is 0
   * - 5
     - ``EXT_LEN``
     - Hdr Ext Len is not ``1 + V``
   * - 6
     - ``COOKIE``
     - V is 1 and ``cfg_cookie_allowed`` is 0, or V is 0 and ``cfg_cookie_required`` is 1
   * - 7
     - ``CRYPT_OFFSET``
     - ``4 * CryptOffset < 8 * V`` (the encrypted region would start inside the cookie)
   * - 8
     - ``LENGTH``
     - ``L < e + 16``
   * - 9
     - ``KEY``
     - the top answered the packet's key request with ``key_fill_err``

Conditions 1 and 3 to 7 are read from the first two beats. For condition 2 and 8 the slice waits for
the packet's last beat or for the beat that holds byte ``e + 15``, whichever comes first, before the
first beat leaves. Bytes past the end of a short packet count as zero in every condition, so a packet
that ends before byte ``p+3`` is taken to have no cookie. The reserved bits, S and D are not checked.

A packet with codes 1 to 7 is not looked up in the key cache. A packet with code 8 is looked up like one
with code 0, and its lookup counts as a hit or a miss.

Realignment
-----------

A packet with error code 0 leaves shifted by ``SHIFT = (-e) mod 16`` bytes: ``SHIFT`` zero bytes come
first, followed by the packet's bytes, so that the encrypted region starts on a 16-byte boundary of the
output packet. The output packet is ``L + SHIFT`` bytes long, which can take one more beat than the input
(for example ``p = 42`` with the cookie gives ``e = 66`` and ``SHIFT = 14``, and a 115-byte packet leaves
as three beats). A packet with any other error code leaves unshifted. With ``M`` the output packet's
length (``L + SHIFT`` for error code 0, ``L`` otherwise), the packet leaves as ``ceil(M / 64)`` beats
and ``out_empty`` on its last beat is ``(-M) mod 64``.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 255:0
     - ``KEY``
     - derived key of the packet's SPI and generation
   * - 319:256
     - ``IV``
     - header bytes ``p+8`` to ``p+15``
   * - 351:320
     - ``SPI``
     - header bytes ``p+4`` to ``p+7``
   * - 415:352
     - ``COOKIE``
     - header bytes ``p+16`` to ``p+23`` when V is 1, else 0
   * - 423:416
     - ``NEXT_HEADER``
     - header byte ``p``
   * - 427:424
     - ``VERSION``
     - Version field
   * - 428
     - ``COOKIE_PRESENT``
     - V
   * - 429
     - ``S``
     - S bit
   * - 430
     - ``D``
     - D bit
   * - 435:432
     - ``SHIFT``
     - bytes of shift, 0 to 15
   * - 447:440
     - ``PSP_OFFSET``
     - offset of the PSP header in the output packet, ``p + SHIFT``
   * - 456:448
     - ``ENC_OFFSET``
     - offset of the encrypted region in the output packet, ``e + SHIFT``
   * - 483:480
     - ``ERROR``
     - error code
   * - 484
     - ``KEY_GEN``
     - generation of the packet's master-key slot at its lookup
   * - 485
     - ``SLOT``
     - master-key slot, SPI bit 31
   * - 486
     - ``HIT``
     - 1 when the key came from the key cache, 0 when it came from a miss
   * - others
     - reserved
     - 0

When ``ERROR`` is not 0, every field but ``ERROR`` is 0. The offsets count from the first byte of the
output packet, so with ``ERROR`` 0 ``ENC_OFFSET`` is a multiple of 16.

Key derivation
--------------

The SPI's bit 31 selects master-key slot 0 or 1. Each slot holds a 256-bit master key ``MK`` and a
generation bit. The derived key of an SPI is

``KEY = CMAC(MK, B1) || CMAC(MK, B2)``

where CMAC is AES-CMAC with AES-256 (NIST SP 800-38B) and each ``Bi`` is one 16-byte block: the counter
``i`` as four bytes, the label bytes ``0x50 0x76 0x31``, a zero byte, the SPI as four bytes, and the
length 256 as four bytes (``0x00 0x00 0x01 0x00``). Because each message is one complete block,
``CMAC(MK, Bi) = AES(MK, Bi XOR K1)`` with ``K1 = dbl(AES(MK, 0))``. ``CMAC(MK, B1)`` is bits
``[255:128]`` of the key.

Key cache
---------

Each slice has two banks of 256 entries. Bank 0 is indexed by ``H0(SPI)`` and bank 1 by ``H1(SPI)``,
each the CRC-8 of the 32-bit SPI taken most significant bit first, with initial value 0, no reflection
and no final XOR. ``H0`` uses the polynomial ``0x07`` (x^8 + x^2 + x + 1) and ``H1`` the polynomial
``0x2F`` (x^8 + x^5 + x^3 + x^2 + x + 1). An entry holds the SPI, a valid bit, the generation and the
key.

A packet with error codes 0 or 8 is looked up once, with the generation ``g = cfg_slot_gen[SLOT]``
sampled at its lookup. It hits when an entry at its index in either bank is valid and holds its SPI and
``g``, and ``cfg_slot_valid[SLOT]`` is 1. Bank 0 is taken when both hit. A hit packet takes its key from
that entry when it reaches the head of the output queue.

A missed packet joins the miss tracker. An entry of the tracker holds an SPI and generation, its key
once filled, and the number of packets waiting on it. A miss on the SPI and generation of an entry that
is still held merges with it. Otherwise a free entry is taken and one key request with that SPI and
generation is sent. With every entry held, lookups stall and ``in_ready`` may fall. An entry is freed
when its key has arrived, its last waiting packet has left, its cache write, if any, is done, and its
own request has moved to the top. The last condition matters when another slice's broadcast fills the
entry before its request moves: the request is still sent, and without it a freed and retaken entry
would leave the slice with more requests than entries.

A broadcast (``key_fill_valid``) fills every tracker entry with equal SPI and generation, with
``key_fill_err`` too. A broadcast with ``key_fill_err`` low and ``key_fill_gen`` equal to the current
generation of its slot is also written into the cache, at one of the SPI's two places, whoever requested
it. The place is chosen in this order among those that are not pinned: one that already holds that SPI
and generation, then an entry that is invalid or whose generation is not the current one of its own
slot (bank 0 first), then the bank named by the slice's replacement bit, then the other bank. The
replacement bit is 0 after reset and changes at every cache write. With both places
pinned, the write is skipped. A lookup that starts 16 or more cycles after the broadcast sees the
written entry, and one that starts earlier sees the entry as it was or as written. Here a lookup starts in the cycle in which its packet's first beat moves in, and the
broadcast counts from the cycle in which ``key_fill_valid`` is high.

An entry is pinned from the cycle its lookup address is registered until the packet that hit it has
left (its last beat has moved out), stalls included. A broadcast's write avoids every place that is
pinned at any cycle from its arrival to its write. On a miss, both of the packet's places are released when the outcome is
registered; on a hit, the other bank's place is. A pinned entry is never overwritten, so a packet that
hit leaves with the key it hit.

After a reset the slice clears every cache entry, and ``in_ready`` stays low until that is done, at most
300 cycles after ``rst_n`` rises. When the generation of a slot changes, the slice clears the slot's
entries of the old generation, using cycles that lookups and fills leave free.

``sts_gen_busy[k]`` is high while the slice holds anything of slot ``k`` at the non-current generation:
a lookup between its address register and its outcome, a held tracker entry (filled or not, its request
moved or not), or a cache entry that the clear has not reached. It rises within 4 cycles of a change of
``cfg_slot_gen[k]``. Packets in the queue that hit do not hold it, because their key is in the slice's
own key SRAM, which the pin protects. The clear removes the valid bit of an old entry even when it is
pinned, and never writes the key SRAMs.

Key requests and broadcasts
---------------------------

A slice drives ``key_req_valid`` with ``key_req_spi`` and ``key_req_gen`` and holds them until
``key_req_ready`` is high; the request moves in that cycle. While ``key_req_valid`` is low the other
request fields are zero. A slice sends requests in the order its tracker entries were taken, one per
entry. The top raises a slice's ``key_req_ready`` for one cycle in answer to its ``key_req_valid``,
for at most one slice a cycle, and may answer the slice's next request in the following cycle.

The top takes requests from the four slices in round-robin order into a derivation queue, starting
after the slice served last, and with slice 0 first after a core reset. A request
merges with an equal SPI and generation that is queued, in derivation, or waiting to be broadcast, but
never with a derivation whose broadcast has already been driven. A request of a generation whose key copy
is not valid is answered with ``key_fill_err`` high and a zero key, without a derivation. Otherwise the
key is derived with the master-key copy of the request's own generation, and the broadcast carries that
generation. Every request is answered by exactly one broadcast of its SPI and generation that comes after
it moved (a merged one shares the broadcast). The order in which the top answers requests is free, and
an error answer may overtake derivations.

``key_fill_valid`` is high for one cycle per key, and all four slices see the same broadcast. Two
broadcasts without ``key_fill_err`` are at least 56 cycles apart, which gives a slice time to write
each into its cache. While it
is low, the other ``key_fill_*`` inputs are zero. With requests always queued and no rotation, the top
broadcasts one key every 56 cycles.

Master keys and rotation
------------------------

Each slot has two copies, one per generation value. A rotation of slot ``k`` loads the staged master key
into the copy of the non-current generation, expands its round keys, computes its ``K1``, then toggles
the slot's generation and sets its key-valid bit. A rotation starts only when every slice's
``sts_gen_busy[k]`` is low and the top holds no request of slot ``k`` at the non-current generation, so
no request, tracker entry or cache entry of the copy being overwritten exists anywhere. The slices see
a generation change two cycles after the top makes it, so a packet whose first beat moves in after a
``STATUS`` read that shows the new generation is looked up with it. Until then their ``sts_gen_busy`` is still
computed against the old value, so the top ignores ``sts_gen_busy`` for 8 cycles after any generation
change. Each copy has its own key-valid bit. It is cleared when a rotation starts loading the copy and
set when the generation toggles to it, and ``cfg_slot_valid[k]`` is the bit of the current
generation's copy. While it waits
or runs, ``STATUS.ROT_BUSY`` is high. A rotation costs the key stream one AES block (28 cycles).
How long a rotation takes depends on traffic, because it waits for the slices' clears, so software
reads ``STATUS`` until ``ROT_BUSY`` is low. ``ROT_BUSY`` rises before the ``ROTATE`` transfer ends
and falls in the cycle in which the generation changes, so a ``STATUS`` read after a ``ROTATE``
shows either ``ROT_BUSY`` high or the slot's new generation.

After a reset both slots are at generation 0 with neither copy valid, so requests are answered with
``key_fill_err`` until the first rotation of their slot. The first rotation of a slot loads copy 1, so
requests of generation 0 made before it are still answered with ``key_fill_err``.

Registers
---------

All registers are 32 bits. An access to an address not listed, a write to a read-only register and a
read of a write-only register, core-domain addresses included, complete at once with ``PSLVERR`` and are
ignored (a read returns 0). Registers in the APB domain complete without wait states. Core-domain
registers are reached through a handshake between the clocks and complete with wait states. While the
core domain is in reset, an access to a core-domain register completes at once with ``PSLVERR``, and so
does one that a core reset cuts.

The bus is AMBA 3 APB, without ``PPROT`` or ``PSTRB``, so every write writes the whole register. With
the clocks at 943 ps and 10 ns an access to a core-domain register takes 4 or 5 wait states, and at most
6 with ``core_clk`` at three times the frequency of ``apb_pclk``. An access that ends with ``PSLVERR``
at once has none. An access that would complete without wait states takes one when it starts in the
first ``apb_pclk`` cycle after ``apb_presetn`` rises. A core-domain access waits for the core without a
time limit, so ``core_clk`` must run while one is in progress. ``apb_pslverr`` is high only in the cycle
in which ``apb_pready`` is high, and ``apb_prdata`` is zero in every cycle but the one in which a read
completes without error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x50535001
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - core
     - 0x00000001
     - bit 0 ``COOKIE_ALLOWED``, bit 1 ``COOKIE_REQUIRED``
   * - 0x008
     - ``VERSION_MASK``
     - RW
     - core
     - 0x0000000A
     - bits 15:0, accepted PSP versions (1 and 3 after reset)
   * - 0x00C
     - ``STATUS``
     - RO
     - core
     - 0x00000000
     - bit 0 ``SLOT0_VALID``, bit 1 ``SLOT0_GEN``, bit 2 ``SLOT1_VALID``, bit 3 ``SLOT1_GEN``, bit 4 ``ROT_BUSY``
   * - 0x010
     - ``ROTATE``
     - WO
     - core
     - 
     - bit 0 slot; starts a rotation with the staged key. With ``ROT_BUSY`` high it completes with ``PSLVERR`` and is ignored
   * - 0x020 to 0x03C
     - ``MKEY0`` to ``MKEY7``
     - WO
     - APB
     - not reset
     - staged master key; ``MKEY0`` bits 31:24 are key byte 0
   * - 0x100 + 16s
     - ``PACKETS<s>``
     - RO
     - core
     - 0
     - packets that left slice ``s``
   * - 0x104 + 16s
     - ``HITS<s>``
     - RO
     - core
     - 0
     - lookups of slice ``s`` that hit
   * - 0x108 + 16s
     - ``MISSES<s>``
     - RO
     - core
     - 0
     - lookups of slice ``s`` that missed
   * - 0x10C + 16s
     - ``ERRORS<s>``
     - RO
     - core
     - 0
     - packets that left slice ``s`` with a nonzero error code
   * - 0x140
     - ``DERIVED``
     - RO
     - core
     - 0
     - keys broadcast without error
   * - 0x144
     - ``ROTATIONS``
     - RO
     - core
     - 0
     - rotations completed
   * - 0x148
     - ``KEY_ERRORS``
     - RO
     - core
     - 0
     - broadcasts with ``key_fill_err``

Unused register bits read as 0, and writes to them are ignored. Counters are 32 bits and wrap.
The staged key is undefined after power-up until all eight ``MKEY`` words have been written. The core
takes a copy of ``MKEY0`` to ``MKEY7`` in one cycle when it receives a ``ROTATE`` write, before it
completes the transfer, so the staging registers may be written
again once the ``ROTATE`` transfer has ended. A write to ``CTRL`` or ``VERSION_MASK`` applies to packets
whose first beat arrives 16 or more cycles after the transfer ends. The slices' events are
``evt_packet`` (a first beat left), ``evt_error`` (with it, a nonzero error), and ``evt_hit`` and
``evt_miss`` (a lookup outcome).

``evt_packet`` and ``evt_error`` pulse within 4 cycles after the first beat moves out. ``evt_hit`` or
``evt_miss`` pulses once for each lookup, never both in one cycle, and at the latest 16 cycles after
the packet's first beat moves out. A miss counts as a miss whether it takes a tracker entry or merges
with one, and ``DERIVED`` does not count the block that a rotation encrypts. Each counter is read on
its own, so counters read one after another while traffic runs need not agree (``HITS<s>`` plus
``MISSES<s>`` against ``PACKETS<s>``, say).

Setting ``COOKIE_REQUIRED`` with ``COOKIE_ALLOWED`` clear makes every packet fail the cookie check
(code 6) unless an earlier code applies, and ``VERSION_MASK`` at 0 makes every packet fail the
version check (code 3) in the same way. Neither value is refused.

Resets
------

A core reset (``core_rst_n`` low) returns every core-domain register, both slots (generation 0, not
valid), the derivation queue and unit, and every slice to their reset state. Packets in the slices are
lost. A packet partly sent on an output is cut without its last beat, so the engine behind it must drop
an open packet when the block is reset. ``in_ready``, ``out_valid`` and ``key_fill_valid`` are low from
the first rising edge of ``core_clk`` at which the reset has reached the slices, at most 4 cycles after
``core_rst_n`` falls, until the slices' cache clear ends, at most 300 cycles after ``core_rst_n`` rises.
Beats that move in the cycles before the reset reaches the slices are lost with the rest. The APB
domain is not reset. A core-domain access in progress completes with ``PSLVERR``, unless it completes
within two ``apb_pclk`` cycles of ``core_rst_n`` falling, when it may complete normally.

An APB reset (``apb_presetn`` low) returns the APB interface to idle. From the first ``apb_pclk`` edge
of the reset until it ends, ``apb_pready`` and ``apb_pslverr`` are low and ``apb_prdata`` is zero.
``MKEY0`` to ``MKEY7`` keep their values. The core domain keeps its registers, keys and traffic. A command that the core had not yet
received when the APB reset arrived is either carried out once or not at all (the order is free); no
command is ever carried out twice, and none is invented by the reset.

Each reset must be held low for at least 4 cycles of ``apb_pclk`` and 16 cycles of ``core_clk``, with
both clocks running. That covers the two-stage synchronizers on both sides and the slices' reset
pipeline. After ``core_rst_n`` rises, an access to a core-domain register that starts within 4
``apb_pclk`` cycles completes either normally or with ``PSLVERR``; one that starts later completes
normally. After ``apb_presetn`` rises, the first access is served normally. A transfer whose access phase the
master holds through an APB reset ends with ``PSLVERR``, and its command is carried out once or not at all. Both resets must be
applied after power-up, and the two may be asserted and released in any order.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookup and broadcast on one index within 16 cycles
     - The lookup sees the entry as it was or as written; the write goes to a place the lookup has not pinned, or is skipped
   * - Two slices miss one SPI and generation
     - The top merges the requests while the first is queued or in derivation, and both slices take the one broadcast. A request that moves after the broadcast was driven gets a second derivation
   * - A broadcast of an SPI that this slice did not request
     - Written into the cache by the rule above, and taken by any tracker entry of that SPI and generation
   * - A broadcast for a rotated slot (its generation is no longer current)
     - Taken by tracker entries of that generation, whose packets leave with the old key; not written into the cache
   * - Rotation with misses outstanding
     - Requests already made are derived with the copy of their own generation. The rotation waits until no slice or top queue holds the copy it will overwrite
   * - Two rotations of one slot in a row
     - The second completes with ``PSLVERR`` while the first is busy. Once accepted, it waits until every slice has cleared the first one's old generation
   * - An APB write to ``MKEY`` during a rotation
     - Accepted; it changes only the key of the next ``ROTATE``
   * - APB access to core-domain state during a core reset
     - Completes at once with ``PSLVERR``
   * - Lookups at one index by two packets
     - Both may hit; the entry stays pinned until both have left
   * - Key requests of several slices in one cycle
     - One moves a cycle, in the round-robin order given under Key requests and broadcasts
   * - A write to ``CTRL`` or ``VERSION_MASK`` while packets arrive
     - Packets that arrive before the write applies are checked against the old or the new value
   * - A core reset during a rotation
     - The rotation is dropped with the rest of the core domain. The staged key is kept, so a new
       ``ROTATE`` loads it again

Performance
-----------

A slice takes one packet every two cycles without stalling, so minimum-size PSP packets (74 bytes
without FCS, two beats) run at line rate: with 20 bytes of preamble and gap and 4 of FCS they arrive
every 2.08 cycles at 400 Gb/s, and the slice takes up to 415.7 Gb/s. Packets of one beat may be
back-pressured to one every two cycles. The latency of a hit, from the cycle the first beat moves in to
the cycle the first beat moves out with ``out_ready`` high and no other traffic, is at most 13 cycles.
With requests always queued and no rotation, the top returns one key every 56 cycles.

Test figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
     - Target
   * - ``line_gbps``
     - workload: minimum-size packets, warm cache, all streams
     - wire rate (frame with FCS and 20 bytes) over elapsed time, lowest stream
     - at least 400
   * - ``hit_latency_cycles``
     - workload
     - first beat in to first beat out, no contention, largest seen
     - at most 13
   * - ``key_cycles``
     - top, misses only, no rotation
     - cycles per key with the request queue never empty
     - at most 56
