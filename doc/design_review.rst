Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each finding below
showed a failing case; the plan and the interface specification were corrected for every one. The last
column names the test or run that shows the fix holds. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A hold buffer that paired beats 0 and 1 of a packet in one row ran 129 to 164 byte packets at
       about 324 Gb/s (three beats need two rows and four cycles against 3.25 at line rate)
     - serious
     - a ring of beats in two lanes, each lane writing and reading on opposite phases
     - slice bench ``test=sizes``
   * - R2
     - A generation-0 fill installed behind the scrub after a rotation was hit again two rotations
       later, under a master key two rotations old; merges on SPI alone mixed generations
     - serious
     - misses and fills carry the generation, merges compare SPI and generation, fills are cached only
       at the current generation, and a rotation starts only when nothing of the overwritten generation
       is held anywhere
     - protocol models; slice bench ``test=rotation``; top bench ``test=rotation``
   * - R3
     - A fill read its victim, a packet hit the same index one cycle later, and the fill's write gave the
       packet another SPI's key; a stall before the queue widened the window
     - serious
     - an index is pinned from its lookup address register until the packet leaves, and the fill checks
       pins in its write cycle
     - lookup pipeline model; slice bench ``test=fills``
   * - R4
     - After an odd number of commands an APB reset alone made the core see a command nobody sent; a core
       reset alone replayed the last one; an APB read during a core reset waited for ever
     - serious
     - each side reloads its last-seen toggle from the other's synchronized reset, the core copies the
       staged key before it acknowledges, and core-domain accesses during a core reset end at once with
       PSLVERR
     - top bench ``test=resets``
   * - R5
     - After power-up, misses were derived from whatever the round-key SRAMs held, and a refused request
       left the head packet waiting for ever
     - serious
     - a key-valid bit per copy, cleared by core reset, and ``key_fill_err`` answers requests on an
       invalid copy at once
     - slice bench ``test=keyerr``; top bench ``test=nokey``
   * - R6
     - With a 32-entry packet queue one miss among minimum-size hits dropped ``in_ready`` while the hold
       buffer held 32 of its 512 beats
     - serious
     - 64 entries, sized from the miss round trip (31 packets with an idle top, 57 with one derivation
       ahead)
     - slice bench ``test=misses``
   * - R7
     - With the buffer split by beat and the tracker keys in the west region, about 1,600 bits crossed
       each hold-buffer column on M6 against about 1,350 tracks as the router sees them
     - serious
     - the buffer is split by bit range into channels A and B, and the tracker's key store sits in
       channel K, so about 570 bits cross a hold-buffer column and 830 a key column
     - the slice's M6 congestion map of run r1 (zero overflow, M6 at 31%, densest over key bank 1)
   * - R8
     - The top's own cells in a 24 um band came to 70% utilization, and measured over the core less the
       slices to 27%
     - serious
     - utilization at the top is measured over the logic band, sized at about 34 um
     - the band utilization printed by the top's floorplan (run t1: 35.9% against 50%, since the top's
       cells came to 2,739 um2 against the plan's 4,000); the placed band waits for the top's placement
   * - R9
     - Rotation needs the only round unit for one block (K1)
     - minor
     - the cost is stated, the key expansion has its own S-boxes, and ``key_cycles`` is measured without
       rotations
     - top bench ``test=keys``
   * - R10
     - The realigner adds a beat for some sizes (shift 14 for IPv4 with the cookie: 115 to 117 bytes)
     - minor
     - stated in the interface specification; the requirement is for minimum-size packets
     - slice bench ``test=sizes``
   * - R11
     - A length error could be found only after the descriptor left
     - minor
     - the head waits for the packet's last beat or for the beat that holds byte ``e + 15``
     - slice bench ``test=errors``
   * - R12
     - An APB reset could change the configuration that the slices use
     - minor
     - the slices see core-domain copies, written through the handshake
     - top bench ``test=resets``
   * - R13
     - The slice sees a reset only after the synchronizer and pipeline, and what happened to a transfer
       in those cycles was not stated
     - minor
     - the interface specification states resets in cycles of a running clock and their minimum length
     - slice bench ``test=reset``; top bench ``test=resets``
   * - R14
     - ``in_psp_offset`` reaches 127 but the header and cookie must end within two beats
     - minor
     - offsets beyond 104 with the cookie, or 112 without, leave with the ``WINDOW`` error
     - slice bench ``test=errors``
   * - R15
     - Hit latency by handshake is 12 cycles, so one stage of margin is left, not two
     - minor
     - stated in the plan
     - bench figure ``hit_latency_cycles``
   * - R16
     - A tracker entry freed while a lookup of its SPI is in flight costs a second derivation, and the
       top must merge against the block in derivation and the broadcast register
     - minor
     - stated; the top merges with queued, in-derivation and not yet broadcast requests only
     - top bench ``test=keys``; message model
   * - S1
     - A request still queued at the top when its slot rotates got the new generation at its start, so the
       tracker entry of the old generation was never filled and the stream hung
     - serious
     - each request is derived with the key copy of its own generation and answered with that generation;
       ``key_fill_err`` when that copy was never valid
     - message model; top bench ``test=rotation``
   * - S2
     - After two rotations a new packet merged with a tracker entry held by a stalled packet two
       rotations old and left with an obsolete key
     - serious
     - a rotation also waits for every slice's ``sts_gen_busy``, which covers tracker entries and lookups
       of the old generation
     - message model; top bench ``test=rotation``
   * - S3
     - A missed packet pinned both of its places until it left, so the fill of its own key was always
       skipped and the slice never cached what it asked for
     - serious
     - a miss releases both places when its outcome is registered; a hit keeps only the hit bank's
     - lookup pipeline model; slice bench ``test=fills``

Clock tree, clock gating and supply straps
------------------------------------------

The slice's own clock tree, the clock gates restored in every unit but the miss tracker, and the
wider M6 supply straps changed the plan after the first full pass, so they were reviewed the same way
before the slice was rebuilt. Figures are from placement estimates at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The first tree missed its budget: 290 to 381 ps and 91 ps of skew on r9's placement, the trunk's
       third level arriving over a 66 ps spread before any balancing, which acted only on the first
       level within 12 ps
     - serious
     - every level and then the leaf drivers are balanced from the top down against one target, the
       75th percentile of the sinks' arrivals; the trunk above the first level is SLVT
     - run r9, tree stage (``flow/scripts/clock_tree.tcl`` messages, ``scripts/clock_report.tcl``)
   * - C2
     - 162 gates became 1,157 copies, 410 of them driving one or two registers, so the tree needed
       five branch levels and one more stage (about 56 ps)
     - serious
     - a gate's cluster takes up to 16 registers within 30 um; the tree has four branch levels and the
       fanout follows from the leaf drivers' count
     - run r9, tree stage
   * - C3
     - Gating the packet queue again repeats r4's miss: an enable from ``u_realign`` reached its gate
       122 ps late, the gate being clocked 106 ps ahead of the launching register by the tree's skew
       (16 of 1,319 enables late after repair of the enable nets)
     - serious
     - the enable nets are repaired after cloning, and the balanced tree clocks a gate copy one leaf
       stage ahead of its registers; an enable still late after timing repair makes its registers
       ungated
     - run r9, post-tree repair
   * - C4
     - Legalization after the tree moved its cells by up to 19 um, 64 of them from SRAMs and their
       halos, and the skew rose from 91 to 97 ps
     - minor
     - drivers are placed beside the columns, and the tree is legalized before and after each balance
       round
     - run r9, tree stage
   * - C5
     - Nothing held the tree to its budget before routing
     - minor
     - the tree script reports the sinks' arrivals after balancing, and ``scripts/clock_report.tcl``
       measures every register and SRAM clock pin of a database against 350 and 50 ps
     - run r9, tree stage and routed database
   * - C6
     - The first VDD strap fell below the ends of the M5 straps and was dropped, leaving the south rows
       5.3 um from VDD on M6
     - minor
     - VSS straps take the first period and VDD the next half pitch
     - run r9, floorplan
   * - C7
     - The plan put 62 ohm between two of the top's vias on a one-track strap; it is about 128
     - minor
     - restated; a three-track strap has about 26 ohm there
     - plan, Power

The top's clock tree and gates
------------------------------

The top's move to the slice's tree builder, with clock gates in every unit, a spine to the slices'
clock pins and a delay chain for the registers' lead, was reviewed on the trials at global route
(t17a, t17b) before the top was built. Each finding names the run or check that shows where it
stands; the figures of t17 are in ``runs/t17_top_own_tree.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The flat insertion delay stays over 600 ps: the slices' pins arrive at 227 to 265 ps at the slow
       corner and the slice's view adds up to 383 ps, and the near pins' padding, balanced at the fast
       corner, makes them the latest at the slow one
     - serious
     - none that holds; balancing at the slow corner gave the same latest pin and 542 hold buffers
       (t17b), and the far pins' 232 um across a slice has no room for a buffer. Open
       (``insertion_delay``)
     - ``make flat-timing`` on t17
   * - T2
     - The lead is set midway between the slice's latest input hold and earliest clock-to-output
       without the derates on the clock paths the two sides do not share, leaving a few ps of hold on
       the packet inputs
     - minor
     - hold repair after the tree covers what is left (306 buffers)
     - sign-off ``slack`` (hold) and ``make flat-timing`` on t17
   * - T3
     - Delay chains and padding buffers stand side by side, so their nets' hops of a few um are routed
       below the trunk layers, which the ECO's guide lift does not reach
     - minor
     - none; counted by the layout rules (``routed_rules``)
     - ``scripts/layout_rules.sh`` on t17
   * - T4
     - The flow's tree builder took the APB clock's gates as sinks and left each driving about 31
       registers directly
     - serious
     - the nets below those gates are listed for the tree builder, which builds a tree below each
     - sign-off ``clocks`` and ``electrical`` on t17
   * - T5
     - Setup stood at +0.4 ps at global route, with gate copies' enables among the worst endpoints
     - minor
     - the ECO repairs setup with 10 ps of margin on the routed parasitics
     - sign-off ``slack`` on t17
   * - T6
     - The lead and balance loops ended without a word when they had not converged
     - minor
     - the lead loop warns (``FLW-0975``)
     - t17, tree stage log
   * - T7
     - The slice ECO's step for late port registers takes every input but the scan ports, the reset
       included, which could be far more registers than sign-off's port registers
     - minor
     - compared on r10 after its ECO: the step's set holds 2,377 registers against sign-off's 2,333,
       and the same 308 of them stand over 47.15 ps; the step itself did not work once routed and
       is not in the build
     - ``runs/r10_slice_eco_rounds.rst``

The top's grid over the slices' supply pins (M8 straps over each pin and M7 straps beside the pins'
middle, ``flow/scripts/pdn_top.tcl``) was reviewed on t20's floorplan database and on t19's database
with only the grid rebuilt, before the top was routed on it. G8 was found by the run t20 itself. The
figures are in ``runs/t21_top_grid.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Both IR figures feed each net over its whole M9 straps, where the plan models the chip's supply
       points on M9 at a 50 um pitch a rail. With points at that pitch the project's stand-in reads
       2.141% on VSS at the band's east end (VDD points at the die's centre, VSS half a pitch off) or
       1.972% on VDD at the die's south-west corner (the other phase), on the new grid with 1.6 um M9
       straps 25 um apart a rail
     - moderate
     - none in t21; sign-off keeps its own feed over the block's pins. With M9 straps 12.5 um apart a
       rail a probe of the same model read 1.5% (1.3% at 2.0 um wide). Open (``supply_points``)
     - own check ``ir-top-points`` (``scripts/ir_spread.sh`` with ``IR_FEED_PITCH=50``) on t21
   * - G2
     - The four M7 straps at each slice's middle serve the drop solver's placement of a slice's current
       at the middle of each pin; over the pin's other crossings they add little, and they take 12 M7
       tracks over the slices' clock pin and their north-edge control pins
     - moderate
     - three straps of the other net in t21 (see G8), kept since sign-off's figure needs them; the
       record gives sign-off's figure and the stand-in's side by side and says what they are for.
       Open: in t21 the APB runs over ``u_slice2`` lost their M7 column and 39 of their pins went
       over the slew limit (``psp_top:electrical``)
     - sign-off ``ir`` (passes) and ``electrical`` (fails) on t21
   * - G3
     - pdngen leaves out an M8 strap that it finds too close to another net's without a message; with
       1.5 um straps it built 170 of 339 and the drop read 46% to 66%
     - moderate
     - the layout rules count every slice supply pin without its M8 strap or without a V6 and a V7 at
       each crossing (``supply_straps``)
     - ``scripts/layout_rules.sh`` on t21, and its case in ``make check-cases``
   * - G4
     - Where a gap's spread straps end on the net of the next pin's strap, two M8 straps of one net
       stand side by side (three places, the other net 7.7 to 8.1 um apart there)
     - minor
     - none; the rows there have M6 and M7 straps of both nets, and the comment now says how the
       spread straps take their nets
     - t20's floorplan database
   * - G5
     - The M8 offsets and the middles' slot counted from the die's corner, pdngen's from the core's,
       and the middle came from the VDD pins alone
     - minor
     - offsets count from the core's corner and the middles come from every supply pin; pdngen builds
       the same grid on t20's floorplan, shape for shape
     - t20's floorplan database
   * - G6
     - Sign-off's VDD figure on the new grid leaves little headroom (1.735% on t20's grid, 1.777% on
       t21's), so a slice drawing about 13% more would fail the top
     - minor
     - none while the figure passes; a VDD M9 strap beside the middle changed the stand-in's lumped
       figure by nothing (probe on t19's database)
     - sign-off ``ir`` on t21
   * - G7
     - The middle straps were listed with the margins' straps, and the M8 clearances at the die's edges
       were not explained
     - minor
     - a list of their own, and a comment on each clearance
     - ``flow/scripts/pdn_top.tcl``
   * - G8
     - With straps in the slots just east of the middle (t20), the global router moved the clock spine
       to ``u_slice3`` from that column 6 um west, among the runs past the slices: the slice's clock pin
       came 61 ps later at the fast corner, its inputs missed hold by up to 34.6 ps and the ECO took
       2,089 hold buffers
     - serious
     - the five slots east of the middle's pattern strap stay free for the spine; the other net's
       straps stand two and four slots west and six east. t20 was stopped in its ECO
     - global route of t21 (the spine's guides in t19's columns) and sign-off ``slack`` on t21
