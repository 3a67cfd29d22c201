# Dawlish-PSP

Dawlish-PSP is the receive PSP framing engine, with its derived-key cache, of a 1.6 Tb/s datacenter NIC.
It sits between the packet parser and the AES-GCM engines and carries four 400 Gb/s receive streams. Each
stream has its own slice (`psp_slice`, hardened once and placed four times), which checks the PSP header,
looks the SPI up in a two-bank key cache, holds the packet in a 32 KB buffer, and sends it on realigned to
a 16-byte boundary with a 512-bit crypto descriptor beside its first beat. The top (`psp_top`) derives the
keys that slices miss, by AES-CMAC from one of two master keys, and holds the registers behind APB. The
block is built on ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, under the NIC's manufacturability rules.

![Routed top](runs/psp_top_route_t16_clock.png)

*The routed top (run t16) without fill: from south to north `u_slice0` and `u_slice1`, the band with
the key derivation (cyan), the key manager (magenta), the APB registers (red) and the two round-key
SRAMs at its east end, then `u_slice2` and `u_slice3`; the clock's wires to the slices' pins.*

## Status

This is release 1.0, the commit tagged `release-1.0`. The design is not signed off. Both levels are
routed with no violations, pass DRC and LVS, and pass their benches on the RTL and the final netlists, but sign-off
leaves each level open on timing and electrical checks, listed below with their figures. The figures
come from the release run (`runs/release_1.0.rst`): one `make signoff` from a clean checkout of commit
cd0efcb, brought to d6ca6ab (pending list, records and documents only) before the top's sign-off run,
and `make handoff` on its result.

- The slice, run r10 with its ECO (`runs/r10_slice_trunk_repeaters.rst`): SIGNOFF FAIL in the release run, 25 checks passed (DRC, LVS, IR drop, power, equivalence, gate simulation, mutants and the rest); failed on `record` alone, whose figures were r8e's and are now renewed; open on slack (setup -23.6 ps, hold -4.3 ps), clocks (port skew 60.0 ps) and electrical (slew on 38 to 45 pins).
- The top, run t16 on r10's views (`runs/t16_top_release_build.rst`): SIGNOFF FAIL in the release run, 25 checks passed, setup (+9.3 ps) and hold (+4.2 ps) included; failed on `record` (t14's figures, now renewed) and on `slack` only through a pending row that no longer applied (dropped); open on IR drop (the `tool:` row), electrical (slew on 28 pins, `scan_out[34]` without a buffer) and levels (the slice is not passed).
- `signoff run --release` on both levels: the slice's is SIGNOFF FAIL (26 passed, `record` among them against the renewed figures; failed: slack, clocks, electrical), as it must be while rows are pending; the top's is SIGNOFF FAIL (27 passed, `slack` and `record` among them; failed: ir, electrical, levels). What fails is what the pending list holds.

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
| slice clock insertion and skew, own tree, slow corner | 350 ps and about 50 ps (the plan's share) | 318 to 421 ps, skew 104 ps (fast: 212 to 296 ps, 83 ps) | r10 after its ECO, `scripts/clock_report.sh` |
| slice IR drop, per rail | at most 1.0% (the slice's share of 3%) | 0.717% (VDD), 0.771% (VSS) | r10 after its ECO, sign-off |
| slice power, typical corner, bench workload | | 98.98 mW | r10 after its ECO, sign-off |
| slice outline and utilization | 1.5:1, 48% to start, die at most 61,700 um2 | 303.7 x 203.0 um (61,662 um2), 48.08% routed | r10, `scripts/layout_rules.sh` |
| top setup and hold slack | 0 | +9.3 ps and +4.2 ps | t16, sign-off |
| top slew | 0.32 ns | 28 pins over at SS (none at TT and FF), worst 0.419 ns; `scan_out[34]` without a buffer | t16, sign-off |
| top IR drop, per rail | at most 2.0% (the top's share of 3%) | sign-off 4.22% (VDD), 2.64% (VSS), see the `tool:` row; 0.889% (VDD) and 1.018% (VSS) with the slices' current at their vias | t16, sign-off and `scripts/ir_spread.sh` |
| top power, typical corner, bench workload | | 412.9 mW, each slice at 98.98 mW | t16, sign-off |
| top band utilization and outline | 50% to start, die at most 273,300 um2 | band 36.72 um set for 50%, 36.15% routed; die 312.3 x 874.8 um (273,231 um2) | t16, `scripts/layout_rules.sh` |
| flat insertion delay and skew | at most 600 ps and 100 ps | 492 to 719 ps, skew 153 ps (slow); 339 to 490 ps, skew 103 ps (fast) | t16 with r10, `make flat-timing` |
| flat timing across the hierarchy | 0 | setup -23.6 ps (slow, inside a slice); hold -4.3 ps (fast, inside a slice) and -3.2 ps (slow, `scan_in[34]`) | t16 with r10, `make flat-timing` |
| SLVT share | at most 28% per level | 14.5% (slice), 19.2% (top) | r10, t16, `scripts/layout_rules.sh` |
| reserved tracks (every fourth M6 track in the slice, M7 at the top) | no wire | 0 on both | r10, t16, `scripts/layout_rules.sh` |
| trunk nets on M5 and M6 (slice), M6 and M7 (top) | no wire below | slice 291 segments (219 um, the longest 4 um), top 68 segments (151 um) | r10, t16, `scripts/layout_rules.sh` |
| padding on cells of five or more signal pins | every cell | all 21,126 (slice), all 5,482 (top) | r10, t16, `scripts/layout_rules.sh` |
| pins: packets west in and east out, APB north; layers M1 to M6 (slice), M1 to M7 (top) | as stated | as stated, with the pin order of each level in `doc/pins` | r10, t16, `make handoff` |
| DRC, LVS, routing | clean | both levels clean (the top's DRC deck ran on 564 of its 2,816 windows, as sign-off draws them) | release run, sign-off |
| scan shift through every chain, four-state reset | pass | scan shift passes through every chain of both levels; four-state reset passes on the RTL and gates of both | release run, `make own-checks` |

## Open

Each is a row of `signoff/pending`, with its figure, its cause and the attempts made.

- Slice timing (r10 after its ECO): setup -23.6 ps on 130 endpoints, on the one-cycle allocation loop from a
  tag SRAM's read through the compare into the miss tracker; hold -4.3 ps on one scan link. Attempts:
  r8e's ECO (-170 ps), r9 (-76.3 ps), r10 routed (-36.5 ps) and after its ECO.
- Slice slew on 38 to 45 pins (worst 0.378 ns): the ECO's resizer judges its new buffers by wire-load
  models, so some nets it buffers stay over the limit once routed; a second ECO round has not run.
- The slice's clock tree: 318 to 421 ps with 104 ps of skew at SS against the plan's 350 ps and about
  50 ps, so port registers stand up to 60.0 ps from their mean (47.15 ps allowed). The late end lies
  under the trunk's longest branches. Flat, with the top's trunk, insertion is 492 to 719 ps with 153 ps
  of skew against 600 and 100 ps. Attempts: the stock tree (r8), r9's own tree and r10's.
- The top's slew on 28 pins at SS (worst 0.419 ns), and `scan_out[34]` without a buffer: the top has
  no ECO stage.
- The top's IR drop, a `tool:` row: sign-off lumps each slice's current at the middle of its supply
  pins and reads 4.22% and 2.64%; the project's check, with the current at the top's vias onto those
  pins, reads 0.889% and 1.018% against 2.0%.
- Trunk nets below their layers: 291 short segments (219 um) in the slice, the detailed router's last
  microns to gate copies and leaf buffers; 68 at the top (151 um), long runs that global routing put
  on M4 and M5.
- Flat hold -3.2 ps at `scan_in[34]`, whose input delay counts from the mean arrival over every
  register, the slices' included.
- Clock gating: none at the top and none in the slice's miss tracker, each for a recorded reason; the
  gates are inferred by synthesis, so the RTL has no clock-gate wrapper.
- Hold repair after the top's tree takes 2,023 buffers (t14: 645).
- Mutants that survive within the bar, each with its reason in `signoff/pending`.
- The top is not signed off while the slice is not (`levels`).

## Building

The project needs OpenROAD-flow-scripts, Yosys, Verilator and OpenROAD as installed on the `chip`
machine, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs
a level off.

| Command | What it does |
|---|---|
| `make ci` | the checks CI runs: model tests, testbenches with mutants on both levels, the slice through placement, early sign-off checks and the floorplan check |
| `make slice`, `make top` | the flow of a level, stage by stage, the slice's ending in its ECO on the routed database (`make slice-eco`); a stage is redone only when the content of its inputs changes |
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
benches run beside it at a lower priority, with coverage and mutants. CI passed on commit 2ae3fcb in
1,008 s (17 minutes).
