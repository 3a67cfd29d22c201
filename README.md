# Dawlish-PSP

Dawlish-PSP is the receive PSP framing engine, with its derived-key cache, of a 1.6 Tb/s datacenter NIC.
It sits between the packet parser and the AES-GCM engines and carries four 400 Gb/s receive streams. Each
stream has its own slice (`psp_slice`, hardened once and placed four times), which checks the PSP header,
looks the SPI up in a two-bank key cache, holds the packet in a 32 KB buffer, and sends it on realigned to
a 16-byte boundary with a 512-bit crypto descriptor beside its first beat. The top (`psp_top`) derives the
keys that slices miss, by AES-CMAC from one of two master keys, and holds the registers behind APB. The
block is built on ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, under the NIC's manufacturability rules.

![Routed top](runs/psp_top_route_t17_clock.png)

*The routed top (run t17) without fill, north up: `u_slice3` and `u_slice2`, the band with the event
counters (yellow), the key derivation (cyan), the miss arbiter (green), the key manager (magenta), the
APB registers (red) and the two round-key SRAMs at its east end, then `u_slice1` and `u_slice0`; the
clock's wires, among them the spine from the band across slices 1 and 2 to the pins of slices 0 and 3
and the APB clock from the north edge.*

## Status

The design is not signed off. Release 1.0 (tag `release-1.0`, top t16, slice r10 after its ECO)
is described in `runs/release_1.0.rst` and `doc/integration.rst`. Since then the top has been
rebuilt as t17 (`runs/t17_top_own_tree.rst`): its `core_clk` tree is the slice's own, with clock
gates in every unit, the slices' clock pins hang on a spine, and an ECO on the routed database ends
its flow. The slice is release 1.0's. A second ECO round on the slice was tried three ways and is not
in the build (`runs/r10_slice_eco_rounds.rst`).

The top's figures come from t17 as built by the flow files of commit abad069, on the slice's
release views, and from one whole `signoff run` of it; the slice's come from the release run. The own
checks' figures come from one `make own-checks` on that pair. The slice was not built again: after the
changes to `flow/stage.sh`, the tree hooks and the ECO scripts, which leave the slice's own commands
as they were, its stage keys were renewed without a run (`STAGE_RENEW_KEY`). A clean `make signoff`
rebuilds it with them, and has not been run on this commit.

- The slice, r10 after its ECO: SIGNOFF FAIL in the release run, open on slack (setup -23.6 ps, hold -4.3 ps), clocks (port skew 60.0 ps) and electrical (slew on 38 to 45 pins), with DRC, LVS, IR drop, power, equivalence, gate simulation and mutants passed.
- The top, t17 after its ECO: SIGNOFF FAIL in its whole run, 26 checks passed (slack with setup +7.1 ps and hold +10.4 ps, clocks with the new gates, DRC, LVS, power, equivalence, gate simulation, mutants and the rest); failed on `record` alone, whose figures were t16's and are now renewed; open on IR drop (the `tool:` row), electrical (slew on 4 pins) and levels (the slice is not passed).
- `make handoff` on t17 with r10 wrote and read back every view of both levels (26 files), with the pin orders of `doc/pins`; `signoff run --release` has not been run on t17.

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
| slice setup slack, slow corner (943 ps, 28 ps uncertainty) | 0 | -23.6 ps on 130 of 27,340 endpoints (1.18 ns) | r10 after its ECO, sign-off |
| slice hold slack (8 ps uncertainty) | 0 | -4.3 ps at the fast corner on 1 endpoint | r10 after its ECO, sign-off |
| slice slew | Liberty's limit, 0.32 ns | 38 (TT) to 45 (SS) pins over, worst 0.378 ns | r10 after its ECO, sign-off |
| slice clock port skew | at most 47.15 ps | 60.0 ps, 129 of 2,299 port registers over | r10 after its ECO, sign-off |
| clock gating | every unit with enable groups | every unit of both levels but the slice's miss tracker; top: 32 gates with 94 copies on `core_clk`, 9 on `apb_pclk` | r10, t17, sign-off `clocks` |
| slice clock insertion and skew, own tree, slow corner | 350 ps and about 50 ps (the plan's share) | 318 to 421 ps, skew 104 ps (fast: 212 to 296 ps, 83 ps) | r10 after its ECO, `scripts/clock_report.sh` |
| slice IR drop, per rail | at most 1.0% (the slice's share of 3%) | 0.717% (VDD), 0.771% (VSS) | r10 after its ECO, sign-off |
| slice power, typical corner, bench workload | | 98.98 mW | r10 after its ECO, sign-off |
| slice outline and utilization | 1.5:1, 48% to start, die at most 61,700 um2 | 303.7 x 203.0 um (61,662 um2), 48.08% routed | r10, `scripts/layout_rules.sh` |
| top setup and hold slack | 0 | +7.1 ps (SS) and +10.4 ps (FF) | t17 after its ECO, sign-off |
| top slew | 0.32 ns | 4 pins over at SS (none at TT and FF), worst 0.378 ns, on the APB pins' nets across slices 3 and 2; every port buffered | t17 after its ECO, sign-off |
| top IR drop, per rail | at most 2.0% (the top's share of 3%) | sign-off 4.22% (VDD), 2.64% (VSS), see the `tool:` row; 0.868% (VDD) and 0.994% (VSS) with the slices' current at their vias | t17, sign-off and `scripts/ir_spread.sh` |
| top power, typical corner, bench workload | | 409.5 mW, each slice at 98.98 mW | t17, sign-off |
| top band utilization and outline | 50% to start, die at most 273,300 um2 | band 36.72 um set for 50%, 34.69% routed; die 312.3 x 874.8 um (273,231 um2) | t17, `scripts/layout_rules.sh` |
| flat insertion delay and skew | at most 600 ps and 100 ps | 437 to 661 ps, skew 156.6 ps (slow); 313 to 458 ps, skew 98.8 ps (fast) | t17 with r10, `make flat-timing` |
| flat timing across the hierarchy | 0 | setup -41.8 ps (slow, `scan_out[17]` in the functional mode) and -23.6 ps inside a slice; hold -4.3 ps (fast, inside a slice), +4.4 ps (slow) | t17 with r10, `make flat-timing` |
| SLVT share | at most 28% per level | 14.5% (slice), 18.0% (top) | r10, t17, `scripts/layout_rules.sh` |
| reserved tracks (every fourth M6 track in the slice, M7 at the top) | no wire | 0 on both | r10, t17, `scripts/layout_rules.sh` |
| trunk nets on M5 and M6 (slice), M6 and M7 (top) | no wire below | slice 291 segments (219 um, the longest 4 um), top 158 segments (138.8 um, the longest 7.3 um) | r10, t17, `scripts/layout_rules.sh` |
| padding on cells of five or more signal pins | every cell | all 21,126 (slice), all 5,070 (top) | r10, t17, `scripts/layout_rules.sh` |
| pins: packets west in and east out, APB north; layers M1 to M6 (slice), M1 to M7 (top) | as stated | as stated, with the pin order of each level in `doc/pins` | r10, t16, `make handoff` |
| DRC, LVS, routing | clean | both levels clean (the slice in the release run; the top's deck ran on 564 windows in t17's sign-off) | release run (slice), t17 sign-off (top) |
| scan shift through every chain, four-state reset | pass | scan shift passes through every chain of both levels; four-state reset passes on the RTL and gates of both | t17 with r10, `make own-checks` |

## Open

Each is a row of `signoff/pending`, with its figure, its cause and the attempts made.

- Slice timing (r10 after its ECO): setup -23.6 ps on 130 endpoints, on the one-cycle allocation loop
  from a tag SRAM's read through the compare into the miss tracker; hold -4.3 ps on one scan link.
  A second ECO round read -19.3 ps without gate copies, but hold -23.3 ps, and is not in the build.
- Slice slew on 38 to 45 pins (worst 0.378 ns): the ECO's resizer judges its new buffers by wire-load
  models. The second round's tries closed it to 3 or 4 pins while missing setup or hold.
- The slice's clock tree: 318 to 421 ps with 104 ps of skew at SS against the plan's 350 ps and about
  50 ps, so port registers stand up to 60.0 ps from their mean (47.15 ps allowed). Moving the late
  ones one stage up in an ECO did not hold once routed.
- Flat insertion delay 437 to 661 ps and skew 156.6 ps at SS against 600 and 100 ps (t17 with r10):
  the slice's own spread and the spine's 227 to 265 ps to the slices' pins, where the plan gives the
  top 200 ps.
- Flat setup -41.8 ps at `scan_out[17]` in the functional mode, through the top's output buffer, which
  the top's own sign-off on the slice's view passes; the difference has not been traced.
- The top's slew on 4 pins at SS (worst 0.378 ns), at the ends of the APB pins' nets across slices 3
  and 2.
- The top's IR drop, a `tool:` row: sign-off lumps each slice's current at the middle of its supply
  pins and reads 4.22% and 2.64% (the same with sign-off 1.6d on t17); the project's check, with the
  current at the top's vias onto those pins, reads 0.868% and 0.994% against 2.0%.
- Trunk nets below their layers: 291 short segments (219 um) in the slice, 158 at the top (138.8 um),
  the detailed router's short hops between neighbouring clock cells and the APB gates' small trees.
- The slice's miss tracker is ungated, for a recorded reason; the gates are inferred by synthesis,
  so the RTL has no clock-gate wrapper.
- Mutants that survive within the bar, each with its reason in `signoff/pending`.
- The top is not signed off while the slice is not (`levels`).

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
benches run beside it at a lower priority, with coverage and mutants. CI passed on commit a7206d1 in
1,121 s (19 minutes).
