# Dawlish-PSP

Dawlish-PSP is the receive PSP framing engine, with its derived-key cache, of a 1.6 Tb/s datacenter NIC.
It sits between the packet parser and the AES-GCM engines and carries four 400 Gb/s receive streams. Each
stream has its own slice (`psp_slice`, hardened once and placed four times), which checks the PSP header,
looks the SPI up in a two-bank key cache, holds the packet in a 32 KB buffer, and sends it on realigned to
a 16-byte boundary with a 512-bit crypto descriptor beside its first beat. The top (`psp_top`) derives the
keys that slices miss, by AES-CMAC from one of two master keys, and holds the registers behind APB. The
block is built on ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, under the NIC's manufacturability rules.

![Routed top](runs/psp_top_route_t21_clock.png)

*The routed top (run t21) without fill, north up: `u_slice3` and `u_slice2`, the band with the event
counters (yellow), the key derivation (cyan), the miss arbiter (green), the key manager (magenta), the
APB registers (red) and the two round-key SRAMs at its east end, then `u_slice1` and `u_slice0`; the
clock's wires, among them the spine from the band across slices 1 and 2 to the pins of slices 0 and 3
and the APB clock from the north edge.*

## Status

The slice is r11b: r11, built from synthesis on the key cache's mend (the generation clear after a
rotation could leave entries of the old generation valid, so a slot rotated back served a retired
master key's key; `runs/rtl_changes.rst`), with three more ECO rounds that take the earlier rounds'
leaf copies off the one branch that had gathered them and lift a late branch one stage
(`runs/r11b_slice_clock_regroup.rst`). Its whole sign-off run ends SIGNOFF FAIL on one item: the
port registers' clock skew at FF, 49.3 ps against 47.15 ps (row `psp_slice:clocks`; SS 43.5 ps and
TT 44.5 ps pass, r11 had 54.0, 57.7 and 62.7 ps). The other 27 checks pass, among them slack
(setup +7.5 ps at SS, hold +5.6 ps at FF), electrical, IR, DRC, LVS, equivalence, gate simulation
and mutants. The slice is not signed off.

The top is t23, built from synthesis on r11b's views with this commit's flow files (`make top`, 8
threads): 52 hold buffers in its ECO, 2,266 nets routed again with 0 violations. Its whole sign-off
run had not ended when this commit was made, so the top has no sign-off on the mended RTL, and the
top's figures below are still t21's, before the mend. t21 carried r10q, whose RTL has the fault,
and is not a deliverable.

t21's own figures stand as a record of the top's flow (`runs/t21_top_grid.rst`). Its grid puts an
M8 strap over each supply pin of each slice and three VDD M7 straps beside the pins' middle, and
its IR drop passed at sign-off (1.78% on VDD, 1.10% on VSS, against 2.0%). The same straps took
the M7 column that the APB runs used over `u_slice2`, so 39 APB pins went over the slew limit and
its whole run ended SIGNOFF FAIL on electrical alone (28 checks passed). Release 1.0 (tag
`release-1.0`, top t16, slice r10 after its ECO) is described in `runs/release_1.0.rst` and
`doc/integration.rst`.

Every SRAM is timed from its only view, typical at 0.7 V and 25 C, with a 10% derate at SS and FF,
so every timing figure on a path into or out of an SRAM is an estimate, and the slice's setup
closure at SS rests on that view. With views scaled by the kit's own SRAM-flavour corner spread,
the slice's setup at SS reads -88.9 ps (`make sram-estimate` on r11, row `sram_corner_views`).

Since release 1.0 the top was rebuilt as t17 (`runs/t17_top_own_tree.rst`) with the slice's own
clock tree builder, clock gates in every unit, a spine to the slices' clock pins and an ECO on the
routed database. Flat timing then showed slew far over the limit where nets cross a slice's edge,
which neither level's sign-off reads. The slice's ECO put repeaters on its long output nets (r10p,
`runs/t18_boundary_slew.rst`), and the top's ECO frees an M7 track beside every run past a slice and
drives each run with a `BUFx16f` (t18d, `runs/t18d_free_tracks.rst`). r10q
(`runs/r10q_slice_vt_swaps.rst`) closed the slice before the mend. t21 adds the grid over the slices'
pins and repeaters for nets that run down a die-edge margin.

The slice's figures come from the whole `signoff run signoff/psp_slice.toml --record` on r11b from
commit 8f76f65, whose flow files are this commit's (eco.tcl since changed in comments, message
numbers and a corner argument of `ECO_CLOCK_LIFT` that rounds 1 to 9 do not use). The top's figures
below are t21's on r10q, from its whole run with `--record` (working copy of commit 72e278b), and
its own checks' on the same build, all before the mend.

- The slice, r11b: SIGNOFF FAIL, 27 checks passed; failed: clocks (port skew 49.3 ps at FF against 47.15 ps; 43.5 ps at SS, 44.5 ps at TT). Setup +7.5 ps (SS), hold +5.6 ps (FF), power 99.89 mW, cell area 10,307.5 um2.
- The top, t21 on r10q: SIGNOFF FAIL on electrical alone (39 APB pins over the slew limit, worst 0.627 ns); 28 checks passed, among them ir (1.78% and 1.10%), slack (setup +5.2 ps, hold +10.2 ps, SRAM paths estimated), clocks, DRC, LVS, levels, power, equivalence, gate simulation and mutants. t23 on r11b is built; its sign-off had not ended at this commit.
- `make handoff` was last run on t19 with r10q, and `signoff run --release` not since release 1.0.

The block holds about 59,000 cells a slice at synthesis, against the requirements' estimate of 27,000,
because of the 512-bit datapath's scan flops and multiplexers (the plan gives the count by unit);
the locked planned size follows the trial synthesis.

Figures come from the runs named in `runs/`; the README's status is that of the commit that carries it.
RTL freeze: the RTL of commit ccb6844 is frozen. Any later RTL change needs a reason from a report, a
review finding or a failing test; the five made since are listed in `runs/rtl_changes.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate per stream, minimum-size packets | at least 400 Gb/s | 421.9 Gb/s (slice, back to back, three quarters 74 bytes and a quarter 82 bytes with the 8-byte cookie, two beats each), 415.7 Gb/s (top, lowest stream, 74 bytes back to back) | release run, bench `test=workload` |
| hit latency, first beat in to first beat out | at most 13 cycles | 12 (slice), 11 (top) | release run, benches |
| key derivation rate | a key every 56 cycles | 56 | release run, top bench `test=keys` |
| line rate at 129 to 164 bytes | at least 400 Gb/s | 479.3 Gb/s (slice), 481.8 Gb/s (top) | release run, bench `test=sizes` |
| slice setup slack, slow corner (943 ps, 28 ps uncertainty) | 0 | +7.5 ps, an estimate on the SRAMs' typical views (r11: +6.9 ps) | r11b, sign-off |
| slice hold slack (8 ps uncertainty) | 0 | +5.6 ps at the fast corner (r11: +2.6 ps) | r11b, sign-off |
| slice slew | Liberty's limit, 0.32 ns | no pin over at any corner | r11b, sign-off |
| slice clock port skew | at most 47.15 ps | 43.5 (SS), 44.5 (TT), 49.3 ps (FF), FF fails (r11: 54.0, 57.7, 62.7 ps) | r11b, sign-off |
| clock gating | every unit with enable groups | every unit of both levels but the slice's miss tracker; top: 32 gates with 94 copies on `core_clk`, 9 on `apb_pclk` | r10q, t21, sign-off `clocks` |
| slice clock insertion and skew, own tree, slow corner | 350 ps and about 50 ps (the plan's share) | 304 to 451 ps, skew 147 ps (fast: 204 to 324 ps, 120 ps); r11 304 to 464 ps, 160 ps | r11b, `scripts/clock_report.sh` |
| slice IR drop, per rail | at most 1.0% (the slice's share of 3%) | 0.944% (the worst rail; r10q 0.764%) | r11b, sign-off |
| slice power, typical corner, bench workload | | 99.89 mW (r11 100.1 mW) | r11b, sign-off |
| slice outline and utilization | 1.5:1, 48% to start, die at most 61,700 um2 | 303.7 x 203.0 um (61,662 um2), 48.08% routed | r10p, `scripts/layout_rules.sh` |
| top setup and hold slack | 0 | +5.2 ps (SS) and +10.2 ps (FF) (t19: +15.0 and +10.4 ps) | t21, sign-off |
| top slew, at cells and at the outputs | 0.32 ns | 39 pins over at SS, worst 0.627 ns, all on APB runs (t19: none over, worst 0.269 ns) | t21, sign-off |
| top IR drop, per rail | at most 2.0% (the top's share of 3%) | sign-off 1.78% (VDD), 1.10% (VSS) (t19: 4.23% and 2.65%); 0.476% and 0.669% with the slices' current at their vias; 1.691% and 2.141% with the supply points at 50 um | t21, sign-off, own checks `ir-top` and `ir-top-points` |
| top power, typical corner, bench workload | | 409.9 mW, each slice at 99.07 mW (r10q) | t21, sign-off |
| top band utilization and outline | 50% to start, die at most 273,300 um2 | band 36.72 um set for 50%, 34.93% routed; die 312.3 x 874.8 um (273,231 um2) | t21, `scripts/layout_rules.sh` |
| flat insertion delay and skew | at most 600 ps and 100 ps | 433.5 to 656.2 ps, skew 155.4 ps (slow); 309.1 to 456.3 ps, skew 100.8 ps (fast) | t21 with r10q, `make flat-timing` |
| flat timing across the hierarchy | 0 | setup -2.8 ps (slow, `u_slice1`'s scan chain to `scan_out[8]`); hold +3.7 ps (fast), +0.3 ps (slow) (t19: +1.6, +3.7, +2.2 ps) | t21 with r10q, `make flat-timing` |
| slew on nets that cross a slice's edge, flat | the cells' 0.32 ns | 7 cell inputs over at the slow corner (worst 390.4 ps), all key bits into slice 3; 6 at the fast corner (t19: 7, worst 474.7 ps) | t21 with r10q, `make flat-timing` |
| SLVT share | at most 28% per level | 13.77% (slice), 17.84% (top) | r11b, t21, `scripts/layout_rules.sh` |
| reserved tracks (every fourth M6 track in the slice, M7 at the top) | no wire | 0 on both | r10q, t21, `scripts/layout_rules.sh` |
| M8 strap and vias over each slice supply pin (the top's grid) | every pin | 312 of 312 | t21, `scripts/layout_rules.sh` |
| trunk nets on M5 and M6 (slice), M6 and M7 (top) | no wire below | slice 239 segments (r11 234), top 145 segments (105.5 um; t19 138) | r11b, t21, `scripts/layout_rules.sh` |
| padding on cells of five or more signal pins | every cell | every such cell (slice and top) | r10q, t21, `scripts/layout_rules.sh` |
| pins: packets west in and east out, APB north; layers M1 to M6 (slice), M1 to M7 (top) | as stated | as stated, with the pin order of each level in `doc/pins` | r10, t16, `make handoff` |
| DRC, LVS, routing | clean | both levels clean | r11b and t21, sign-off |
| scan shift through every chain, four-state reset | pass | scan shift passes through every chain of both levels; four-state reset passes on the RTL and gates of both | t21 with r10q; the slice's chains and gates also on r11b, `make own-checks` steps |

## Open

Each is a row of `signoff/pending`, with its figure, its cause and the attempts made.

- The top on the mended RTL (t23 on r11b) is built, and its whole sign-off had not ended at this
  commit; its own checks, flat timing and `make handoff` on t23 are not run.
- The slice's port registers (r11b, sign-off `clocks`): 49.3 ps from the mean at FF against 47.15
  ps, on the key fill registers below the branch copy of round 7, whose leaf copies' wires weigh
  more at FF than at SS, where the ECO reads the arrivals. A tenth round that lifts that branch by
  the fast corner's arrivals was tried beside the build (`runs/r11b_slice_clock_regroup.rst`).
- The SRAMs' typical-only views: with views scaled by the kit's SRAM-flavour corner spread, the
  slice's setup at SS reads -88.9 ps, on the tag SRAM's loop into the miss tracker (`make
  sram-estimate`); every SRAM-bounded timing figure here is an estimate.
- The top's electrical check (t21): 39 APB pins over the slew limit, worst 0.627 ns. The APB runs
  between the north edge and the band lost their M7 column over `u_slice2` to the VDD straps at the
  slices' middles and the ECO's blocked tracks, and detour on M2 and M4 (t19 had none over).
- The plan's supply points: with the chip's supply points at 50 um a rail, the own check
  `ir-top-points` reads 2.141% on VSS at the band's east end against 2.0% (sign-off feeds the top
  over its whole M9 straps). A probe with M9 straps 12.5 um apart read 1.5%; not built.
- Slew where nets cross a slice's edge (flat): 7 cell inputs over 320 ps at SS (worst 390.4 ps), 6
  at FF, all key bits into slice 3 at the end of their 210 um over slice 2. `key_req_ready[0]`, the
  west margin's run, now has a repeater. Two trials that moved the runs' drivers toward their loads
  (t19b and t19c) made it far worse and are not in the build.
- Flat insertion delay 433.5 to 656.2 ps and skew 155.4 ps at SS against 600 and 100 ps, and
  100.8 ps of skew at FF (t21 with r10q): each slice spreads over 98 ps, and the spine, balanced at
  FF, brings the near slices' pins about 40 ps after the far slices' at SS.
- The slice's clock tree (r11b, `scripts/clock_report.sh`): 304 to 451 ps with 147 ps of skew at SS
  against the plan's 350 ps and about 50 ps (r10q 317 to 416 ps, 98 ps); the ECO's leaf copies for
  late port registers widened it.
- The slice's margins are thin (setup +7.5 ps, hold +5.6 ps, r11b); flat timing of t21 on r10q read
  -2.8 ps of setup (`u_slice1`'s scan chain to `scan_out[8]`) and +0.3 ps of hold at SS.
- Trunk nets below their layers: 239 short segments in the slice (r11b), 145 at the top (105.5 um,
  t21), the detailed router's short hops between neighbouring clock cells and the APB gates' small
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
| `make ci` | the checks CI runs: model tests, the sign-off target's exit status, testbenches with mutants on both levels, the slice through placement, early sign-off checks and the floorplan check |
| `make slice`, `make top` | the flow of a level, stage by stage, each ending in an ECO on its routed database (`make slice-eco`, `make top-eco`); a stage is redone only when the content of its inputs changes |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each (the slice's beside the top's flow), then the project's own checks (`make own-checks`); every step runs, and the target fails unless both levels' runs exit 0 and every own check passes (`make check-signoff-status` runs the recipe with stand-in exit statuses) |
| `make sram-estimate` | the slice's timing with its SRAM views scaled by the kit's SRAM-flavour corner spread, beside the typical views (an estimate, not a check) |
| `make handoff` | the hand-off views of both levels under `build/handoff`, each read back, with a checksum list |
| `make pin-orders` | the pin-order files of both levels into `doc/pins`, from the hand-off |
| `make model` | the protocol models (needs Debian's `rumur`) |

The project's own checks (`make own-checks`) are the layout rules of each routed database
(`scripts/layout_rules.sh`), the slice's clock arrival at every register and SRAM clock pin
(`scripts/clock_report.sh`), scan shift and four-state reset simulations (`tests/scan`, `tests/reset_x`),
flat timing (`scripts/flat_timing.sh`), the top's IR drop with the slices' current at their vias and
with the supply points at 50 um (`scripts/ir_spread.sh`), and their bad inputs (`make check-cases`).
The IR checks read the power of each instance from the top's sign-off run, so they run after it.

CI runs `.ci/run`, which calls `make ci`. The flow (four threads) starts first; the two levels'
benches run beside it at a lower priority, with coverage and mutants. `.ci/run` passed on commit
e6227a3 in a clean clone with an empty HOME in 979 s (16 minutes, at low priority beside a flow
run).
