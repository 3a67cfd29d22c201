Protocol models
===============

A slice finds keys in its two-bank cache, sends a request to the top on a miss, and takes the
answer from a broadcast that every slice sees. Master keys rotate under traffic, so a key must never
outlive the master-key copy it came from. These rules were checked with two small Murphi models
before the cache and tracker RTL was written. The first model covers the messages between two
slices and the top. The second covers one slice's lookup pipeline cycle by cycle. Both are in
``protocol/`` and are run by rumur (Debian package ``rumur``).

Running the models
------------------

``make -C protocol`` generates each verifier with rumur, compiles it with ``cc -O2 -mcx16`` and runs
it on four threads. It then runs every known-bad variant of both models and requires each to end
with a counterexample. The target fails when rumur is missing, when a model reports an error or
runs past five minutes, and when a bad variant is not rejected. The verifiers and their logs go to
``build/protocol/``. The models are not run in CI.

Every model stops after a fixed number of lookups and rotations, so its state space is finite.
Deadlock is checked as a liveness property (from every reachable state, a state with nothing in
flight can be reached), and rumur's own deadlock check is off, because a run that has used up its
lookups legally sits idle.

Messages model
--------------

``protocol/messages.m`` holds two slices and the top. Each step is one message or one change of a
table, in any order.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
     - Size in the model
   * - Slice
     - lookup at the slice's view of the generation and key-valid bit, pins, cache places, replacement
       bit, miss tracker, request list, packet queue, scrub
     - two SPIs, both mapped to the same index in both banks (two places), tracker of two entries,
       queue of two packets
   * - Top
     - derivation jobs with the slices that asked for each, merging on SPI and generation while a job
       is queued, in the round unit or in the broadcast register, a key of two blocks, answer with
       ``key_fill_err`` when the copy is not valid, broadcast to both slices in one step
     - four jobs, one in the round unit, one broadcast register
   * - Master keys
     - one slot with two copies, a key-valid bit and a load count per copy, rotation command,
       acceptance rule, load and toggle, each slice's delayed view of ``cfg_slot_gen`` and
       ``cfg_slot_valid``
     - three rotations
   * - Traffic
     - any SPI at any slice while the queue and tracker allow it
     - four lookups in all

A key is modelled by its SPI, its generation, the load count of the copy it came from and the error
flag. The load count tells a key of the current copy from one of the copy it overwrote. Both slices,
both SPIs and the tracker entries are symmetric, so rumur reduces the states by symmetry.

The model leaves out the packet data, the hold buffer, timing and the arbitration order at the top
(the top takes any waiting request, which includes round-robin order). Slot 1 is left out, because
the slots share nothing but the round unit.

Lookup model
------------

``protocol/lookup.m`` holds one slice and an abstract top. One step is one rising edge of
``core_clk``. Every register is computed from the values before the edge, and the inputs of the cycle
(a new packet, a broadcast, ``out_ready``, ``key_req_ready`` and a step of the rotation) are chosen
freely.

.. list-table::
   :header-rows: 1

   * - Register or table
     - Loaded at an edge
   * - Lookup address register
     - a new packet's SPI, the generation and key-valid bit at the slice port, at most one packet
       every two cycles. It holds while the tag-read stage holds
   * - Tag-read stage
     - the probe and the tags of both places. The tag SRAMs read in this edge, and the compare uses
       that data
   * - Outcome into the queue and tracker
     - a hit with its bank, or a miss merged with an entry or given a free one. It waits while the
       queue is full or no entry can be taken, and the tag-read stage holds its probe and tag data
   * - Key read register
     - the head packet's key, from the key SRAM for a hit (the head has that bank's key port) or from
       the tracker entry for a miss once it is filled
   * - Fill path
     - a broadcast without error at the current generation. Its victim is read in the next edge where
       no probe reads the tags, and written in a later such edge where the key port is free too, by
       the victim rule of the interface specification, with pins and generation checked at the write
   * - Scrub
     - started when ``cfg_slot_gen`` changes, it reads each place and clears an old-generation entry
       in edges that probes and fills leave free
   * - Tracker and request list
     - an entry is filled by every broadcast of its SPI and generation in the edge the broadcast
       arrives, and freed once filled, with no packet waiting, its cache write done and its request
       moved
   * - ``sts_gen_busy`` register
     - the scrub is running, a probe in the two lookup stages or a held tracker entry is of the other
       generation
   * - Top
     - requests of this slice, broadcasts that answer them or another slice, the configuration
       register, the rotation with its wait after a toggle

The sizes are two SPIs sharing both places, a tracker of two entries, a queue of one packet behind
the key read register, three lookups, two broadcasts for other slices and three rotations. With a
queue of one, the queue fills with two packets, so the stall of the tag-read stage is reached within
three lookups.

Every place where a request can meet another is in the model: a probe and a fill at one place, a fill
waiting behind a probe, a stall holding pins, a scrub and a fill, a merge and a free of one entry in
the same edge, a broadcast in the edge that allocates an entry, and a rotation while old entries are
still held. The model leaves out the hold buffer, header checks and realignment (a packet is its
lookup and its key), the second SPI hash (both SPIs share both places) and the top's derivation,
which the messages model covers. The top answers a request of this slice after any delay, and a key
without error finds the fill path idle, because the top sends at most one key every 56 cycles and a
fill finishes in a few.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Checked as
   * - Ownership
     - a valid cache entry and a filled tracker entry hold the key of their own SPI and generation
       (invariants), a broadcast fills only entries of its SPI and generation
   * - Data
     - a departing packet carries its own SPI's key, of the generation sampled at its lookup, from the
       copy as loaded at its lookup, or ``key_fill_err`` exactly when that copy was not valid. A hit
       finds the key of its lookup's copy (never two rotations old)
   * - Pins
     - a fill is skipped only while a place is pinned by a probe in flight or a packet that hit,
       never by packets that wait for that fill
   * - Rotation
     - a rotation starts only when no slice and no job holds anything of the copy it overwrites
   * - Requests
     - each request is answered by one broadcast. A broadcast never answers a request that was
       already answered, and every open request has its job at the top
   * - Deadlock
     - everything drains: every packet leaves, every request is answered, every rotation completes
   * - Order
     - packets leave only from the head of a first-in first-out queue, so the order holds by
       construction, and the deadlock check shows that the head never waits for ever
   * - Coverage
     - cover properties that must be reached: a hit, a packet leaving with a key error, a request
       answered after its slot rotated, a fill with both places pinned, a stall in the tag-read stage,
       a fill waiting behind a probe, the third rotation

Results
-------

The figures below come from ``make -C protocol`` on four threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - messages
     - 2,116,969
     - 9,468,098
     - 154
     - no error
   * - lookup
     - 1,784,273
     - 8,978,008
     - 187
     - no error

Most of the time goes into the liveness check after the search, which rumur does on one thread.
A lookup model with four lookups and a queue of two took more than ten minutes and was cut down to
the sizes above.

Rules that had to be decided
----------------------------

The models use these rules. Each is either left open by the interface specification or differs
from it.

.. list-table::
   :header-rows: 1

   * - Rule
     - Reason
   * - A tracker entry is freed only after its own request has moved to the top
     - The interface specification frees an entry once its key has arrived, its packets have left and
       its cache write is done. The messages model found that an entry can be filled by another
       slice's broadcast while its request still waits, be freed and be taken again, and the slice
       then holds more requests than entries
   * - The top keeps a key-valid bit per copy, cleared when a rotation starts loading the copy and set
       at the toggle. ``cfg_slot_valid`` is the bit of the current copy
     - A request is answered with ``key_fill_err`` by its own generation's copy, which a bit per slot
       cannot tell (requests of generation 0 made before the first load)
   * - After a toggle the top waits until every slice can have reported ``sts_gen_busy`` against the
       new generation before it starts another rotation of that slot
     - A slice compares against the generation it has seen. Until then its busy bit is low although
       it holds state of the generation that has just become old. With a one-cycle configuration
       register and a busy register the wait is two cycles. In general it is the delay to the slice
       port plus the four cycles that the interface specification allows
   * - ``sts_gen_busy`` covers the scrub, probes in the lookup address and tag-read stages, and held
       tracker entries, with their requests. Packets that hit and wait in the queue are left out
     - Their key is in the slice's own key SRAM under a pin, and a rotation overwrites only a
       master-key copy at the top
   * - The scrub clears the tag of an old entry even when the entry is pinned, and never writes the
       key SRAM
     - A packet that hit the entry still reads its key at the head, and a fill never writes a pinned
       place
   * - The fill path reads its victim's tags in one free cycle and writes tag and key together in a
       later one. Probes come before fills, fills before the scrub, the head's key read before a
       fill's key write. Pins and the generation are checked at the write
     - With pins checked at the victim read, a probe between the read and the write hits the place
       that the fill then overwrites (lookup variant 2). The interface specification states the
       victim order but not when the pins are read
   * - The tag-read stage holds its probe and tag data through a stall, and its pins stay
     - The held data stays right, because no fill may write a pinned place
   * - A merge and a free of one tracker entry in the same cycle leave the entry held, and an entry
       allocated in the cycle of a matching broadcast is not filled by it
     - The second sends its own request, which costs one derivation and is answered normally
   * - Every request that was allocated is sent, even when its entry was filled first
     - A request on ``key_req_valid`` cannot be withdrawn, and its late broadcast fills only entries
       of the same SPI and generation, with the same key

The interface specification does not state how far apart two broadcasts may come. The lookup model
assumes that a key without error finds the fill path idle. If the top can send two keys closer than
a fill takes, the slice must skip the cache write of the second (the tracker still takes the key).

Counterexamples
---------------

Each known-bad variant is selected by the ``VARIANT`` constant at the top of its model (0, the
design, by default). ``make -C protocol variants`` runs them all.

.. list-table::
   :header-rows: 1

   * - Model and variant
     - Trace found
     - Bench test
   * - messages 1, tracker merges on SPI alone
     - A slice misses X before any key is loaded. The slot rotates. The other slice misses X at the new
       generation and merges with an entry of the old one, which the old generation's error broadcast
       then fills
     - Miss X before the first key load, load a key, miss X again in another slice: the second
       packet leaves with the new key and no key error
   * - messages 2, pins of the first plan
     - Two packets miss X and pin both places until they leave. The broadcast of X finds both places
       pinned by the packets that wait for it and is skipped
     - One miss on a cold index: a lookup of X 16 cycles after the broadcast must hit
   * - messages 3, rotation ignores ``sts_gen_busy``
     - A slice misses X at generation 0 before any key. Two rotations follow, the second while the
       request still waits. The request is derived with copy 0 as newly loaded, and the packet leaves
       with a key where its lookup expected a key error
     - Traffic before the first key load, then two rotations back to back: the second waits until
       the old request is answered, and the packet leaves with error ``KEY``
   * - messages 4, top merges on SPI alone
     - A request of X at the new generation merges into the top's job of X at the old one, so no job
       of its own generation is left to answer it
     - Requests of one SPI at both generations in the derivation queue: two broadcasts, one per
       generation
   * - messages 5, rotation reads ``sts_gen_busy`` before the slices see the toggle
     - A slice misses X at generation 0 before any key. The second rotation starts before the
       slices have seen the first toggle, so their generation-0 state still counts as current and
       their busy bits are low. Copy 0 is loaded, and the waiting request gets a key of it where its
       lookup expected a key error
     - A ``ROTATE`` right after a rotation ends, with a request of the old generation outstanding:
       accepted only after the request is answered
   * - messages 6, derivation with the current generation's copy
     - A request of generation 0 waits in the queue while the first rotation loads copy 1. It is
       derived with copy 1 and its packet leaves with a key instead of a key error
     - A request queued during a rotation is answered from its own generation's copy, or with
       ``key_fill_err`` when that copy was never loaded
   * - lookup 1, pins of the first plan
     - A packet misses and its fill is skipped in the pipeline, both places being pinned by the
       packet itself
     - As for messages 2, with the queue held by ``out_ready`` low
   * - lookup 2, pins checked when the fill reads its victim
     - The fill of SPI 1 reads both places in the edge that registers a probe of SPI 0, so it sees
       no pin. The probe reads the tags and hits bank 0. In the next edge the fill overwrites bank 0
       with SPI 1's key while the probe's outcome is registered, and the packet would leave with
       the key of SPI 1
     - A fill into a just-probed place, with and without a stall of the outcome: the probed packet
       leaves with its own key
   * - lookup 3, fill written whatever its generation
     - A broadcast of the old generation arrives after the toggle and the scrub, and is written. The
       next rotation starts with an old entry in the cache
     - A broadcast of the old generation after a rotation: not written, and a lookup after the next
       two rotations misses
   * - lookup 4, top reads ``sts_gen_busy`` one cycle early
     - A rotation starts two cycles after the toggle. The slice has just started its scrub, but its
       busy register still holds the value from before it saw the toggle
     - As for messages 5, at the top with the configuration register in place

Found in the design
-------------------

The messages model found one fault of the design rule as first written: the request list of a
slice could overflow when a tracker entry was freed before its request moved. The rule above fixes
it, and the bench test is a tracker entry filled by another slice's broadcast while
``key_req_ready`` is held low, with more misses behind it. No other counterexample was found in the
design.
