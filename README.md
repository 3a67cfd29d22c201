# Dawlish-PSP

Dawlish-PSP is the receive PSP framing engine, with its derived-key cache, of a 1.6 Tb/s datacenter NIC.
It sits between the packet parser and the AES-GCM engines and carries four 400 Gb/s receive streams. Each
stream has its own slice (`psp_slice`, hardened once and placed four times), which checks the PSP header,
looks the SPI up in a two-bank key cache, holds the packet in a 32 KB buffer, and sends it on realigned to
a 16-byte boundary with a 512-bit crypto descriptor beside its first beat. The top (`psp_top`) derives the
keys that slices miss, by AES-CMAC from one of two master keys, and holds the registers behind APB. The
block is built on ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, under the NIC's manufacturability rules.

![Routed top](runs/psp_top_route_t27_units.png)

*The routed top (run t27) without fill, north up: `u_slice3` and `u_slice2`, the band with the event
counters (yellow), the key derivation (cyan), the miss arbiter (green), the key manager (magenta), the
APB registers (red) and the two round-key SRAMs at its east end, then `u_slice1` and `u_slice0`; the
clock's wires, among them the spine from the band across slices 1 and 2 to the pins of slices 0 and 3
and the APB clock from the north edge.*

## Status

The flow at this commit builds a new slice, r12, whose clock tree is balanced on global-route
parasitics, at the tree stage and again on the global route stage's own route, before a
three-round ECO (`runs/r12_slice_tree_global_route.rst`). That build had not finished when this
was written, and no top has been built on it. Its first trial, r12a, balanced at the tree stage
alone, routed to 288 to 451 ps with 164 ps of skew at SS, worse than any earlier tree, and was
stopped. Everything below describes the last layout that finished and was signed off, t27 on r11d,
built by the flow of commit 3fee25d. That commit's Makefile runs the slice's twelve ECO rounds,
among them the tree's regroup, lift and balance on its routed arrivals, whose steps stay in
`flow/scripts/eco.tcl` unused by this commit's build.

Both levels are signed off on the mended RTL. One `make signoff THREADS=7` run over both levels on
commit 3fee25d's build (every flow stage found up to date) ended SIGNOFF PASS psp_slice (29 checks
passed) and SIGNOFF PASS psp_top (30 checks passed). Its own checks failed where the Open list says
(layout rules of both levels on trunk layers, the slice's clock report, flat timing and the
supply-point IR drop), so the target exited non-zero.

The slice is r11d: r11, built from synthesis on the key cache's mend (the generation clear after a
rotation could leave entries of the old generation valid, so a slot rotated back served a retired
master key's key; `runs/rtl_changes.rst`), with twelve ECO rounds on its routed database. Rounds 7
to 10 regroup and lift the branches of late port registers (`runs/r11b_slice_clock_regroup.rst`,
`runs/r11c_slice_fast_lift.rst`); round 11 balances the tree on its routed arrivals and round 12
swaps and repairs hold (`runs/r11d_slice_tree_balance.rst`). Sign-off: port skew 31.0, 31.4 and
37.0 ps at SS, TT and FF against 47.15 ps, setup +11.5 ps at SS, hold +9.7 ps at FF, IR 0.944%,
DRC, LVS, equivalence, gate simulation and mutants.

The top is t27: t26, built from synthesis on r11d's views (`make top`, 8 threads) with t25's three
ECO rounds (repairs and repeaters, setup repair on the routed result, and the register lead's
chain swapped to SLVT, `runs/t24_top_on_r11c.rst`, `runs/t25_top_lead_swap.rst`), and a fourth
round that puts a repeater at `scan_in[28]`, whose buffer stood 135 um from it beside `u_slice3`'s
pin (`runs/t27_top_input_repeater.rst`): t26's sign-off missed setup by 1.1 ps on that one path.
Sign-off: setup +1.2 ps at SS (`scan_in[28]` into `u_slice3`; +3.1 ps from `u_slice1` to
`scan_out[10]`), hold +10.2 ps at FF, electrical with no pin over (worst 0.294 ns), IR 1.79% (VDD)
and 1.11% (VSS), port skew 15.2 ps, clocks, DRC, LVS, levels, equivalence, gate simulation and
mutants.

Against the figures before the mend, the slice's port skew and margins improved, but the slice's
own clock tree (106 ps of skew at SS; r10q 98 ps) and the flat insertion delay and skew (669.1 ps,
157.3 ps; t21 656.2 ps, 155.4 ps) stay a little worse, the flat setup miss (-46.3 ps; t21 -2.8 ps)
stays far worse, and the top's margins are thin (see Open).

Release 1.0 (tag `release-1.0`, top t16, slice r10 after its ECO) is described in
`runs/release_1.0.rst` and `doc/integration.rst`. Its RTL, and that of every build before r11, has
the key cache's fault.

Every SRAM is timed from its only view, typical at 0.7 V and 25 C, with a 10% derate at SS and FF,
so every timing figure on a path into or out of an SRAM is an estimate, and the slice's setup
closure at SS rests on that view. With views scaled by the kit's own SRAM-flavour corner spread,
the slice's setup at SS reads -88.9 ps (`make sram-estimate` on r11, row `sram_corner_views`).

Since release 1.0 the top was rebuilt as t17 (`runs/t17_top_own_tree.rst`) with the slice's own
clock tree builder, clock gates in every unit, a spine to the slices' clock pins and an ECO on the
routed database. Flat timing then showed slew far over the limit where nets cross a slice's edge,
which neither level's sign-off reads. The slice's ECO put repeaters on its long output nets (r10p,
`runs/t18_boundary_slew.rst`), and the top's ECO frees an M7 track beside every run past a slice and
drives each run with a `BUFx16f` (t18d, `runs/t18d_free_tracks.rst`). t21 (`runs/t21_top_grid.rst`)
added the grid over the slices' supply pins and repeaters for nets that run down a die-edge margin.

The figures of both levels come from that `make signoff` run and its own checks. The rows of
`runs/signoff.csv` come from whole runs with `--record` on the same builds: the slice's on r11d
(commit 8a330db's flow files, SIGNOFF PASS), the top's on t27 (commit 3909e17, SIGNOFF PASS psp_top,
29 checks passed, 42.6 minutes at 14 jobs, the same figures).

- The slice, r11d: SIGNOFF PASS, 29 checks passed. Setup +11.5 ps (SS), hold +9.7 ps (FF), port skew 37.0 ps at FF, IR 0.944%, power 99.91 mW, cell area 10,316 um2.
- The top, t27 on r11d: SIGNOFF PASS, 30 checks passed. Setup +1.2 ps (SS), hold +10.2 ps (FF), port skew 15.2 ps, electrical worst 0.294 ns, IR 1.79% and 1.11%, power 413.3 mW, cell area 3,854.5 um2, DRC, LVS, levels, equivalence, gate simulation and mutants.
- `make handoff` on t27 with r11d (commit 3fee25d's build): every view of both levels written and read back (26 files with checksums), pin orders unchanged against `doc/pins`. `signoff run --release` has not been run since release 1.0.

The block holds about 59,000 cells a slice at synthesis, against the requirements' estimate of 27,000,
because of the 512-bit datapath's scan flops and multiplexers (the plan gives the count by unit);
the locked planned size follows the trial synthesis.

Figures come from the runs named in `runs/`; the README's status is that of the commit that carries it.
RTL freeze: the RTL of commit ccb6844 is frozen. Any later RTL change needs a reason from a report, a
review finding or a failing test; the five made since are listed in `runs/rtl_changes.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate per stream, minimum-size packets | at least 400 Gb/s | 421.9 Gb/s (slice, back to back, three quarters 74 bytes and a quarter 82 bytes with the 8-byte cookie, two beats each), 415.7 Gb/s (top, lowest stream, 74 bytes back to back) | sign-off `bench` on r11d and t27 (`test=workload`) |
| hit latency, first beat in to first beat out | at most 13 cycles | 12 (slice), 11 (top) | sign-off `bench` on r11d and t27 |
| key derivation rate | a key every 56 cycles | 56 | sign-off `bench` on t27 (`test=keys`) |
| line rate at 129 to 164 bytes | at least 400 Gb/s | 479.3 Gb/s (slice), 481.8 Gb/s (top) | sign-off `bench` on r11d and t27 (`test=sizes`) |
| slice setup slack, slow corner (943 ps, 28 ps uncertainty) | 0 | +11.5 ps (into `u_miss_tracker/lookup_entry[0]_reg`), +13.5 ps to `scan_out[2]`; an estimate on the SRAMs' typical views (r11c: +6.1 ps) | r11d, sign-off |
| slice hold slack (8 ps uncertainty) | 0 | +9.7 ps at the fast corner, into a key SRAM's `wd_in[59]` (r11c: +3.8 ps) | r11d, sign-off |
| slice slew | Liberty's limit, 0.32 ns | no pin over at any corner | r11d, sign-off |
| slice clock port skew | at most 47.15 ps | 31.0 (SS), 31.4 (TT), 37.0 ps (FF) (r11c: 43.5, 43.5, 45.6 ps; r10q: 37.9, 38.2, 40.6 ps) | r11d, sign-off |
| clock gating | every unit with enable groups | every unit of both levels but the slice's miss tracker; top: 32 gates with 94 copies on `core_clk`, 9 on `apb_pclk` | r10q, t21, sign-off `clocks` |
| slice clock insertion and skew, own tree, slow corner | 350 ps and about 50 ps (the plan's share) | 323 to 429 ps, skew 106 ps (fast: 215 to 308 ps, 93 ps); r11c 304 to 458 ps, 154 ps; r10q 317 to 416 ps, 98 ps (fast 82 ps), the best | r11d, `scripts/clock_report.sh` |
| slice IR drop, per rail | at most 1.0% (the slice's share of 3%) | 0.944% (VDD, the worst rail; r10q 0.764%) | r11d, sign-off |
| slice power, typical corner, bench workload | | 99.91 mW (r11c 99.89 mW) | r11d, sign-off |
| slice outline and utilization | 1.5:1, 48% to start, die at most 61,700 um2 | 303.7 x 203.0 um (61,662 um2), 48.08% routed | r10p, `scripts/layout_rules.sh` |
| top setup and hold slack | 0 | setup +1.2 ps at SS (`scan_in[28]` into `u_slice3`; +3.1 ps from `u_slice1` to `scan_out[10]`), hold +10.2 ps at FF (`cfg_version_mask[9]_reg`'s scan input) (t26: setup -1.1 ps; t25 on r11c: +1.8 and +9.4 ps; t21 on r10q: +5.2 and +10.2 ps) | t27, sign-off |
| top slew, at cells and at the outputs | 0.32 ns | no pin over, worst 0.294 ns at an APB output repeater (t25: 0.282 ns; t21: 39 APB pins over) | t27, sign-off |
| top IR drop, per rail | at most 2.0% (the top's share of 3%) | sign-off 1.79% (VDD), 1.11% (VSS); with the slices' current at their vias 0.476% (VDD), 0.669% (VSS); with supply points at 50 um a rail 1.705% (VDD), 2.145% (VSS), fails | t27, sign-off, own checks `ir-top` and `ir-top-points` |
| top power, typical corner, bench workload | | 413.3 mW, each slice at 99.91 mW (r11d) | t27, sign-off |
| top band utilization and outline | 50% to start, die at most 273,300 um2 | band 36.94 um set for 50%, 34.94% routed; die 312.3 x 874.8 um (273,231 um2) | t27, `scripts/layout_rules.sh` |
| flat insertion delay and skew | at most 600 ps and 100 ps | 443.4 to 669.1 ps, skew 157.3 ps (slow); 315.0 to 470.5 ps, skew 107.1 ps (fast); t25 on r11c: 698.1 ps, 205.4 ps, 138.8 ps; t21 on r10q, the best: 433.5 to 656.2 ps, 155.4 ps; 100.8 ps | t27 with r11d, `make flat-timing` |
| flat timing across the hierarchy | 0 | setup -46.3 ps (slow, `u_slice1`'s scan chain to `scan_out[10]`); hold +19.1 ps (slow), +2.0 ps (fast, `in0_data[440]` into `u_slice0`) (t25: -49.7, +18.5, -1.2 ps; t21 on r10q: -2.8, +0.3, +3.7 ps) | t27 with r11d, `make flat-timing` |
| slew on nets that cross a slice's edge, flat | the cells' 0.32 ns | 1 cell input over at each corner, a hold buffer at `u_slice3`'s input (331.0 ps slow, 321.9 ps fast) (t25: 4 at the slow corner, worst 328.6 ps, none at the fast; t21 on r10q: 7, worst 390.4 ps) | t27 with r11d, `make flat-timing` |
| SLVT share | at most 28% per level | 13.75% (slice), 18.06% (top) | r11d, t27, `scripts/layout_rules.sh` |
| reserved tracks (every fourth M6 track in the slice, M7 at the top) | no wire | 0 on both | r11d, t27, `scripts/layout_rules.sh` |
| M8 strap and vias over each slice supply pin (the top's grid) | every pin | every pin (the rule passes) | t27, `scripts/layout_rules.sh` |
| trunk nets on M5 and M6 (slice), M6 and M7 (top) | no wire below | slice 246 segments (189.3 um; r11c 233, the best), top 121 segments (102.2 um; t25 135) | r11d, t27, `scripts/layout_rules.sh` |
| padding on cells of five or more signal pins | every cell | every such cell (slice and top) | r11d, t27, `scripts/layout_rules.sh` |
| pins: packets west in and east out, APB north; layers M1 to M6 (slice), M1 to M7 (top) | as stated | as stated, with the pin order of each level in `doc/pins` | r11d, t27, `make handoff` |
| DRC, LVS, routing | clean | both levels clean | r11d and t27, sign-off |
| scan shift through every chain, four-state reset | pass | scan shift passes through every chain of both levels; four-state reset passes on the RTL and gates of both | r11d and t27, `make own-checks` steps |

## Open

Each is a row of `signoff/pending`, with its figure, its cause and the attempts made.

- The SRAMs' typical-only views: with views scaled by the kit's SRAM-flavour corner spread, the
  slice's setup at SS reads -88.9 ps, on the tag SRAM's loop into the miss tracker (`make
  sram-estimate`); every SRAM-bounded timing figure here is an estimate.
- The slice's clock tree (r11d, `scripts/clock_report.sh`): 323 to 429 ps with 106 ps of skew at SS
  against the plan's 350 ps and about 50 ps, still a little wider and later than r10q's 317 to 416
  ps and 98 ps, the best. The tree builder balances at placement on the wire estimate; on the
  mended netlist's placement the routed tree read 300 to 445 ps and 145 ps before any ECO round,
  and the ECO's lifts and its balance on the routed arrivals (r11b to r11d) took it to 106 ps. The
  latest sinks left are 18 registers behind three gates whose lift the hold guard refuses. The
  build at this commit balances the tree on global-route parasitics before any repair (r12, not
  finished); its trial r12a routed to 288 to 451 ps and 164 ps, since the global route stage's
  congestion detoured other trunk wires than the tree stage's route had.
- Flat insertion delay 443.4 to 669.1 ps and skew 157.3 ps at SS against 600 and 100 ps, and 107.1
  ps of skew at FF (t27 with r11d; t21 with r10q, the best: 656.2 ps, 155.4 ps and 100.8 ps): each
  slice spreads over 106 ps, and the spine, balanced at FF, brings the near slices' pins about 40
  ps after the far slices' at SS.
- Flat timing (t27 with r11d): setup -46.3 ps at SS from `u_slice1`'s scan chain to
  `scan_out[10]`, far worse than t21's -2.8 ps; hold +2.0 ps at FF on `in0_data[440]` into
  `u_slice0` (t25: -49.7 and -1.2 ps). The flat run counts the budget from another slice's register,
  and the lead swaps that sign-off's budgets needed moved the top registers against the slices.
- Slew where nets cross a slice's edge (flat, t27): one cell input over 320 ps at each corner
  (331.0 ps at SS, 321.9 ps at FF), a hold buffer at `u_slice3`'s input; t25 had 4 at SS and none
  at FF (t21: 7, worst 390.4 ps).
- The plan's supply points: with the chip's supply points at 50 um a rail, the own check
  `ir-top-points` reads 1.705% (VDD) and 2.145% (VSS) on t27 against 2.0% (sign-off feeds the top
  over its whole M9 straps). A probe with M9 straps 12.5 um apart read 1.5% on t19; not built.
- The top's margins are thin: setup +1.2 ps at SS and hold +10.2 ps at FF (t27); the lead swaps
  balance the input ports' paths into the slices against the slices' paths to the output ports, and
  both sides' worst paths are scan ports that run over 100 um between a port and a slice's pin.
  The slice has +11.5 ps of setup, +9.7 ps of hold and 37.0 ps of port skew against 47.15 ps (r11d).
- Trunk nets below their layers: 246 short segments in the slice (r11d; r11c 233, the best), 121 at
  the top (102.2 um, t27), the detailed router's short hops between neighbouring clock cells and the
  APB gates' small trees.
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
ff0ac7b in a clean clone with an empty HOME in 1,864 s (31.1 minutes) beside a slice build on eight
threads; alone, on commit 3fee25d, it took 789 s (13.2 minutes). The commits after ff0ac7b change
documents only.
