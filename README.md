# Dawlish-PSP

Dawlish-PSP is the receive PSP framing engine, with its derived-key cache, of a 1.6 Tb/s datacenter NIC.
It sits between the packet parser and the AES-GCM engines and carries four 400 Gb/s receive streams. Each
stream has its own slice (`psp_slice`, hardened once and placed four times), which checks the PSP header,
looks the SPI up in a two-bank key cache, holds the packet in a 32 KB buffer, and sends it on realigned to
a 16-byte boundary with a 512-bit crypto descriptor beside its first beat. The top (`psp_top`) derives the
keys that slices miss, by AES-CMAC from one of two master keys, and holds the registers behind APB. The
block is built on ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, under the NIC's manufacturability rules.

![Routed top](runs/psp_top_route_t19_clock.png)

*The routed top (run t19) without fill, north up: `u_slice3` and `u_slice2`, the band with the event
counters (yellow), the key derivation (cyan), the miss arbiter (green), the key manager (magenta), the
APB registers (red) and the two round-key SRAMs at its east end, then `u_slice1` and `u_slice0`; the
clock's wires, among them the spine from the band across slices 1 and 2 to the pins of slices 0 and 3
and the APB clock from the north edge.*

## Status

The slice is signed off: r10q passes its whole sign-off run (SIGNOFF PASS). The top is not: t19,
built on r10q's views, passes every check of its whole run but IR drop, which stays open on a
`tool:` row of `signoff/pending`, so its verdict is SIGNOFF OPEN. Release 1.0 (tag `release-1.0`,
top t16, slice r10 after its ECO) is described in `runs/release_1.0.rst` and `doc/integration.rst`.

Since release 1.0 the top was rebuilt as t17 (`runs/t17_top_own_tree.rst`): its `core_clk` tree is
the slice's own, with clock gates in every unit, the slices' clock pins hang on a spine, and an ECO
on the routed database ends its flow. Flat timing then showed slew far over the limit where nets
cross a slice's edge, which neither level's sign-off reads. The slice's ECO put repeaters on its
long output nets (r10p, `runs/t18_boundary_slew.rst`), and the top's ECO frees an M7 track beside
every run past a slice and drives each run with a `BUFx16f` (t18d, `runs/t18d_free_tracks.rst`).
r10q (`runs/r10q_slice_vt_swaps.rst`) takes r10p through three more ECO rounds that swap threshold
voltages and keep every wire, and closes the slice. t19 (`runs/t19_top_on_r10q.rst`) is the top from
synthesis on r10q's views with t18d's flow.

The current build is r10q with t19. The slice's figures come from its whole run on r10q from a clean
checkout of commit aa9663f; the top's from the whole `signoff run signoff/psp_top.toml` on t19 from a
checkout of commit fcd4993, whose flow files are this commit's. The own
checks' figures come from `make own-checks` on the same build (the IR check after the sign-off run).

- The slice, r10q: **SIGNOFF PASS**, 29 checks passed.
- The top, t19: SIGNOFF OPEN, 29 checks passed (slack with setup +15.0 ps and hold +10.4 ps, electrical with no slew miss, clocks, DRC, LVS, levels, power, equivalence, gate simulation, mutants and record); open on IR drop alone, the `tool:` row (4.2257% on VDD, 2.6461% on VSS; the project's stand-in reads 0.868% and 0.994%).
- `make handoff` on t19 with r10q wrote and read back every view of both levels (26 files with checksums); the pin orders are those of `doc/pins`, unchanged. `signoff run --release` has not been run since release 1.0.

The block holds about 59,000 cells a slice at synthesis, against the requirements' estimate of 27,000,
because of the 512-bit datapath's scan flops and multiplexers (the plan gives the count by unit);
the locked planned size follows the trial synthesis.

Figures come from the runs named in `runs/`; the README's status is that of the commit that carries it.
RTL freeze: the RTL of commit ccb6844 is frozen. Any later RTL change needs a reason from a report, a
review finding or a failing test; the four made since are listed in `runs/rtl_changes.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate per stream, minimum-size packets | at least 400 Gb/s | 421.9 Gb/s (slice), 415.7 Gb/s (top, lowest stream) | release run, bench `test=workload` |
| hit latency, first beat in to first beat out | at most 13 cycles | 12 (slice), 11 (top) | release run, benches |
| key derivation rate | a key every 56 cycles | 56 | release run, top bench `test=keys` |
| line rate at 129 to 164 bytes | at least 400 Gb/s | 479.3 Gb/s (slice), 481.8 Gb/s (top) | release run, bench `test=sizes` |
| slice setup slack, slow corner (943 ps, 28 ps uncertainty) | 0 | +5.5 ps (r10p: -20.5 ps on 126 endpoints) | r10q, sign-off |
| slice hold slack (8 ps uncertainty) | 0 | +3.7 ps at the fast corner (r10p: -3.7 ps) | r10q, sign-off |
| slice slew | Liberty's limit, 0.32 ns | no pin over at any corner, worst 0.315 ns (r10p: 24 to 38 pins) | r10q, sign-off |
| slice clock port skew | at most 47.15 ps | 37.9 (SS), 38.2 (TT), 40.6 ps (FF) (r10p: 59.4 ps) | r10q, sign-off |
| clock gating | every unit with enable groups | every unit of both levels but the slice's miss tracker; top: 32 gates with 94 copies on `core_clk`, 9 on `apb_pclk` | r10q, t19, sign-off `clocks` |
| slice clock insertion and skew, own tree, slow corner | 350 ps and about 50 ps (the plan's share) | 317 to 416 ps, skew 98 ps (fast: 212 to 293 ps, 82 ps) | r10q, `scripts/clock_report.sh` |
| slice IR drop, per rail | at most 1.0% (the slice's share of 3%) | 0.764% (the worst rail) | r10q, sign-off |
| slice power, typical corner, bench workload | | 99.07 mW, 9.68 mW of it in the clock | r10q, sign-off |
| slice outline and utilization | 1.5:1, 48% to start, die at most 61,700 um2 | 303.7 x 203.0 um (61,662 um2), 48.08% routed | r10p, `scripts/layout_rules.sh` |
| top setup and hold slack | 0 | +15.0 ps (SS) and +10.4 ps (FF) | t19, sign-off |
| top slew, at cells and at the outputs | 0.32 ns | none over, worst 0.269 ns at SS (t18: 14 pins over, worst 0.458 ns) | t19, sign-off |
| top IR drop, per rail | at most 2.0% (the top's share of 3%) | sign-off 4.23% (VDD), 2.65% (VSS), see the `tool:` row; 0.868% (VDD) and 0.994% (VSS) with the slices' current at their vias | t19, sign-off and `scripts/ir_spread.sh` |
| top power, typical corner, bench workload | | 409.9 mW, each slice at 99.07 mW (r10q); the top's clock 2.31 mW | t19, sign-off |
| top band utilization and outline | 50% to start, die at most 273,300 um2 | band 36.72 um set for 50%, 34.93% routed; die 312.3 x 874.8 um (273,231 um2) | t19, `scripts/layout_rules.sh` |
| flat insertion delay and skew | at most 600 ps and 100 ps | 443.6 to 656.2 ps, skew 144.2 ps (slow); 318.4 to 456.4 ps, skew 92.1 ps (fast) | t19 with r10q, `make flat-timing` |
| flat timing across the hierarchy | 0 | setup +1.6 ps (slow); hold +3.7 ps (fast), +2.2 ps (slow) | t19 with r10q, `make flat-timing` |
| slew on nets that cross a slice's edge, flat | the cells' 0.32 ns | 7 cell inputs over at the slow corner (worst 474.7 ps), six key bits into slice 3 and one pin of slice 0; 5 at the fast corner (t18: 136 and 91) | t19 with r10q, `make flat-timing` |
| SLVT share | at most 28% per level | 14.56% (slice), 17.85% (top) | r10q, t19, `scripts/layout_rules.sh` |
| reserved tracks (every fourth M6 track in the slice, M7 at the top) | no wire | 0 on both | r10q, t19, `scripts/layout_rules.sh` |
| trunk nets on M5 and M6 (slice), M6 and M7 (top) | no wire below | slice 276 segments (r10q; r10p 278, 213 um), top 138 segments (103.3 um) | r10q, t19, `scripts/layout_rules.sh` |
| padding on cells of five or more signal pins | every cell | every such cell (slice and top) | r10q, t19, `scripts/layout_rules.sh` |
| pins: packets west in and east out, APB north; layers M1 to M6 (slice), M1 to M7 (top) | as stated | as stated, with the pin order of each level in `doc/pins` | r10, t16, `make handoff` |
| DRC, LVS, routing | clean | both levels clean (the slice's deck ran on 131 of its 651 windows, the top's on 564) | r10q and t19, sign-off |
| scan shift through every chain, four-state reset | pass | scan shift passes through every chain of both levels; four-state reset passes on the RTL and gates of both | t19 with r10q, `make own-checks` |

## Open

Each is a row of `signoff/pending`, with its figure, its cause and the attempts made.

- The top's IR drop, a `tool:` row and the top's only open sign-off check: sign-off lumps each
  slice's current at the middle of its supply pins and reads 4.23% and 2.65% (t19; the same from t16
  to t18d); the project's check, with the current at the top's vias onto those pins, reads 0.868%
  and 0.994% against 2.0%.
- Slew where nets cross a slice's edge (flat): 7 cell inputs over 320 ps at SS (worst 474.7 ps), 5
  at FF. Six are key bits into slice 3 (at most 352.8 ps), whose drivers stand in the band's southern
  half, so each run crosses the band before its 210 um over slice 2. The seventh, slice 0's
  `key_req_ready`, runs 214 um down the west margin on M3. Two trials that moved the runs' drivers
  toward their loads (t19b, with the runs' long guides lifted, and t19c, 355 drivers alone) made it
  far worse (297 and 237 pins) and are not in the build.
- Flat insertion delay 443.6 to 656.2 ps and skew 144.2 ps at SS against 600 and 100 ps (t19 with
  r10q): each slice spreads over 98 ps, and the spine, balanced at FF, brings the near slices'
  pins about 40 ps after the far slices' at SS.
- The slice's clock tree (r10q, `scripts/clock_report.sh`): 317 to 416 ps with 98 ps of skew at SS
  against the plan's 350 ps and about 50 ps; r10q's swaps and leaf copies bring the port registers
  within their bar, not the tree within the plan's.
- The slice's margins are thin (setup +5.5 ps, hold +3.7 ps, r10q); flat timing reads +1.6 ps of
  setup and +3.7 ps of hold at the top with its slices.
- Trunk nets below their layers: 276 short segments in the slice (r10q), 138 at the top (103.3 um,
  t19), the detailed router's short hops between neighbouring clock cells and the APB gates' small
  trees.
- The slice's miss tracker is ungated, for a recorded reason; the gates are inferred by synthesis,
  so the RTL has no clock-gate wrapper.
- Mutants that survive within the bar, each with its reason in `signoff/pending`.

## Building

The project needs OpenROAD-flow-scripts, Yosys, Verilator and OpenROAD as installed on the `chip`
machine, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs
a level off.

| Command | What it does |
|---|---|
| `make ci` | the checks CI runs: model tests, testbenches with mutants on both levels, the slice through placement, early sign-off checks and the floorplan check |
| `make slice`, `make top` | the flow of a level, stage by stage, each ending in an ECO on its routed database (`make slice-eco`, `make top-eco`); a stage is redone only when the content of its inputs changes |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each (the slice's beside the top's flow), then the project's own checks (`make own-checks`) |
| `make handoff` | the hand-off views of both levels under `build/handoff`, each read back, with a checksum list |
| `make pin-orders` | the pin-order files of both levels into `doc/pins`, from the hand-off |
| `make model` | the protocol models (needs Debian's `rumur`) |

The project's own checks (`make own-checks`) are the layout rules of each routed database
(`scripts/layout_rules.sh`), the slice's clock arrival at every register and SRAM clock pin
(`scripts/clock_report.sh`), scan shift and four-state reset simulations (`tests/scan`, `tests/reset_x`),
flat timing (`scripts/flat_timing.sh`), the top's IR drop with the slices' current at their vias
(`scripts/ir_spread.sh`), and their bad inputs (`make check-cases`). The IR check reads the power of
each instance from the top's sign-off run, so it runs after it. The sign-off command measures the top's
IR drop with each slice's current lumped at the middle of its supply pins; `scripts/ir_spread.sh` stands
in for that figure (the `tool:` row of `signoff/pending`).

CI runs `.ci/run`, which calls `make ci`. The flow (four threads) starts first; the two levels'
benches run beside it at a lower priority, with coverage and mutants. `.ci/run` passed on commit
f4dd72b in a clean clone with an empty HOME in 962 s (16 minutes).
