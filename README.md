# Dawlish-PSP

Dawlish-PSP is the receive PSP framing engine, with its derived-key cache, of a 1.6 Tb/s datacenter NIC.
It sits between the packet parser and the AES-GCM engines and carries four 400 Gb/s receive streams. Each
stream has its own slice (`psp_slice`, hardened once and placed four times), which checks the PSP header,
looks the SPI up in a two-bank key cache, holds the packet in a 32 KB buffer, and sends it on realigned to
a 16-byte boundary with a 512-bit crypto descriptor beside its first beat. The top (`psp_top`) derives the
keys that slices miss, by AES-CMAC from one of two master keys, and holds the registers behind APB. The
block is built on ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, under the NIC's manufacturability rules.

![Routed top](runs/psp_top_route_t14_clock.png)

*The routed top (run t14) without fill: from south to north `u_slice0` and `u_slice1`, the band with
the key derivation (cyan), the key manager (magenta), the APB registers (red) and the two round-key
SRAMs, then `u_slice2` and `u_slice3`; the clock's wires to the slices' pins.*

## Status

The design is not signed off. Both levels are routed and have a GDS; each has had a whole sign-off run
on an earlier build, and the slice has been rebuilt since with its own clock tree.

- The slice, run r9 (flow of commits 96a0e74 and dbf6a3a, RTL of 96a0e74): clock gates in every unit but the miss tracker,
  a clock tree built by our own script through copies of the gates, scan chains in leaf order and
  three-track M6 supply straps; routed with no violations, GDS. A sign-off run of 19 checks on its
  routed database (`signoff run signoff/psp_slice.toml -D variant=base --only ...`, listed in
  `runs/r9_slice_clock_tree.rst`) passes 12 and is open on slack (setup -76.3 ps at the slow corner,
  r8: -212 ps; hold -48.5 ps at the fast one), clocks (port skew 61 ps on 7 registers, r8e: 152 ps on
  50) and electrical (slew on 44 to 125 pins, four scan ports without a buffer). Power and IR drop
  could not run: r9 was built from the RTL before the packet queue's change of commit 231635e
  (`runs/rtl_changes.rst`), and sign-off's workload on its netlist fails the new hit-latency check.
  The routed tree reaches the registers at 294 to 435 ps (r8: 266 to 646 ps). No ECO, DRC, LVS or
  whole run on r9; the next slice build has to be from synthesis.
- The slice, run r10 (this flow and RTL), taken to global routing only: with repeaters on the clock
  trunk and the tree balanced on the platform's clock wire estimate, global routing ends at setup
  -35.6 ps and hold +3.5 ps (r9 at the same stage: -72.0 ps and -66.6 ps), setup skew 164 ps against
  200 (`runs/r10_slice_trunk_repeaters.rst`). It has not been detail-routed.
- The slice's last whole sign-off run is r8e (the ECO on r8, flow of commit c34e3da): SIGNOFF OPEN,
  24 checks passed, open on slack, clocks, electrical and IR drop. Figures in `runs/signoff.csv`.
- The top, run t14 (flow of commit f95be8e, on r8e's views): a whole `signoff run`, SIGNOFF OPEN with
  25 checks passed (DRC, LVS, equivalence, gate simulation, crossings, clocks, mutants and the rest),
  open on IR drop, slack, electrical and levels. The top has not been rebuilt on r9, and its key
  derivation has changed since (commit 96a0e74).
- The top's IR drop is a `tool:` row: the drop solver joins each slice's whole current to the middle
  of each of its supply pins, so sign-off reads 34.1% where the top's grid drops 1.81% (VDD) and
  1.99% (VSS) with the slices' current at their vias (`scripts/ir_spread.sh`; `runs/t13_top_ir_drop.rst`).

The block holds about 59,000 cells a slice at synthesis, against the requirements' estimate of 27,000,
because of the 512-bit datapath's scan flops and multiplexers (the plan gives the count by unit);
the locked planned size follows the trial synthesis.

Figures come from the runs named in `runs/`; the README's status is that of the commit that
carries it. Bench figures are from `signoff run` on the RTL and benches of this commit.

RTL freeze: the RTL of commit ccb6844 is frozen. Any later RTL change needs a reason from a report, a
review finding or a failing test; the four made since are listed in `runs/rtl_changes.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate per stream, minimum-size packets | at least 400 Gb/s | 421.9 Gb/s (slice), 415.7 Gb/s (top, lowest stream) | slice and top bench `test=workload` |
| hit latency, first beat in to first beat out | at most 13 cycles | 12 (slice, with a pause before the last beat too), 11 (top) | slice and top bench |
| key derivation rate | at most 56 cycles a key | 56.0 | top bench `test=keys` |
| line rate at 129 to 164 bytes | at least 400 Gb/s | 479.3 Gb/s (slice), 481.8 Gb/s (top) | slice and top bench `test=sizes` |
| slice setup slack, routed, slow corner (943 ps, 28 ps uncertainty) | 0 | -76.3 ps on 627 of 27,349 endpoints (15.9 ns), before any ECO | r9, sign-off |
| slice hold slack, routed (8 ps uncertainty) | 0 | -48.5 ps at the fast corner on 28 endpoints, before any ECO | r9, sign-off |
| slice detailed-route violations | none | 0 | r9 |
| slice clock insertion and skew, own tree, slow corner | 350 ps and about 50 ps (the plan's share) | 294 to 435 ps, skew 141 ps (fast: 204 to 337 ps, 132 ps) | r9, `scripts/clock_report.sh` |
| slice hold buffers after the tree | hundreds | 7,028, about 1,750 endpoints of them SRAM inputs (50 ps of hold in their views) | r9 |
| slice outline and utilization | 1.5:1, 48% to start, die at most 61,700 um2 | 303.7 x 203.0 um (61,663 um2), 47.8% routed | r9 |
| SLVT share | at most 28% per level | 14.5% (slice), 20.0% (top) | r9, t14 |
| slice IR drop | at most 1.0% | not measured on r9; 1.28% (VDD), 1.57% (VSS) with one-track straps | r8e, sign-off |
| slice clock port skew | at most 47 ps | 61 ps, 7 of 2,300 port registers over | r9, sign-off |
| reserved tracks (M6 slice, M7 top) | no wire | 0 on both | r9, t14, `scripts/layout_rules.sh` |
| trunk nets on M5 and M6 (slice), M6 and M7 (top) | no wire below | slice 322 segments (465 um), top 58 segments | r9, t14, `scripts/layout_rules.sh` |
| padding on cells of five or more signal pins | every cell | all 21,337 (slice), all (top) | r9, t14, `scripts/layout_rules.sh` |
| top global route | no overflow | 0 | t11 to t14 |
| top detailed-route violations | none | 0 | t11 to t14 |
| top setup slack, slow corner | 0 | -37 ps on 33 endpoints (the key derivation's S-box inputs, since restructured; the slices' packet inputs -23 ps; scan outputs -81 ps) | t14, sign-off |
| top hold slack | 0 | +4.9 ps | t14, sign-off |
| top IR drop | at most 2.0% | sign-off 34.1% (VDD), 11.9% (VSS), see the `tool:` row; 1.81% and 1.99% with the slices' current at their vias (t14); 0.81% and 0.91% on t14 with the new grid | t14, t15, `scripts/ir_spread.sh` |
| top band utilization and outline | 50% to start, die at most 273,300 um2 | 25.1% routed in a 54 um band (35% set), die 278,632 um2 (t14); the band at 50%, 36.72 um, die 273,231 um2, routed globally with no overflow (t15, not detail-routed) | t14, t15 |
| flat timing | 0 | setup -170 ps at the slow corner (inside the slice); hold -24 ps at the slow corner, +3.1 ps at the fast one | t14 with r8e, `make flat-timing` |
| flat insertion delay and skew | at most 600 ps and 100 ps | 497 to 872 ps, 296 ps skew (slow); 339 to 633 ps, 241 ps (fast) | t14 with r8e, `make flat-timing` |

## Closed and open

Closed:
- Specification, plan and review tables (`doc/`), including the review of the slice's own clock tree,
  clock gates and supply straps (C1 to C7), each finding fixed before the slice was rebuilt.
- Protocol models of the key messages and the lookup pipeline (`make model`), with ten known-bad
  variants each rejected.
- Reference model with FIPS 197 and SP 800-38B answers (`python3 tests/test_model.py`).
- Full-size RTL of both levels. Both testbenches pass on it, with coverage and with mutants: 28 of 30
  caught and 19 of 20 in control logic at the slice, 29 of 30 and 19 of 20 at the top. The slice
  bench now holds every hit to the specified 13 cycles, and a new test (a pause before a hit's last
  beat) found a 14-cycle hit that the packet queue's change fixed.
- The slice's flow with clock gates in every unit but the miss tracker, its own clock tree and scan
  chains in leaf order (r9): setup at the routed stage from -212 ps (r8) to -76 ps, clock spread from
  380 ps to 141 ps, hold buffers from 12,116 to 7,028, detailed routing in half the time and memory.
- The top: global and detailed routing over the slices, fill, GDS and a whole sign-off run (t14); the
  band at 50% routed globally with no overflow, its round-key SRAMs at its east end (t15).
- Hand-off (`make handoff`): each level's database, GDS, LEF, Liberty at three corners, netlist, SPEF a
  corner, SDC a mode and pin order, each read back; the pin orders of r8e and t14 in `doc/pins`;
  integration notes (`doc/integration.rst`).
- The project's own checks, each seen to fail on bad inputs (`make check-cases`): layout rules,
  the slice's clock tree, scan shift, four-state reset, flat timing and the top's IR drop with the
  slices' current at their vias.

Open (each is a row of `signoff/pending`):
- The slice's clock tree misses its share (350 ps, about 50 ps) once routed (r9): its trunk's long
  wires were balanced with placement estimates, which put them at a third of what global routing
  reads, and the detailed router took some trunk wires below M5. r10 repeats the trunk's wires and
  balances on the platform's estimate, and is better at global route; it has to be routed and
  measured, and the trunk held to M5 and M6 in detailed routing.
- Slice setup (-76 ps on the tag compare into the miss tracker's key store) and hold (-49 ps on a scan
  link) in r9 before any ECO; r8e's sign-off figures for clocks, electrical and IR drop.
- The top's setup, slew, trunk layers, flat hold, flat insertion delay and skew (t14 with r8e), and
  the outline goal (t14: 278,632 um2 against 273,300). The flow now builds the band at 50% with a
  denser grid (t15, routed globally only), and the top has to be rebuilt on the next slice.
- The top's IR drop, a `tool:` row (see above).
- No release yet: the hand-off has not run on a signed-off build.

## Building

The project needs OpenROAD-flow-scripts, Yosys, Verilator and OpenROAD as installed on the `chip`
machine, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs
a level off.

| Command | What it does |
|---|---|
| `make ci` | the checks CI runs: model tests, testbenches with mutants on both levels, the slice through placement, early sign-off checks and the floorplan check |
| `make slice`, `make top` | the flow of a level, stage by stage, the slice's ending in its ECO on the routed database (`make slice-eco`); a stage is redone only when the content of its inputs changes |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks (`make own-checks`) |
| `make handoff` | the hand-off views of both levels under `build/handoff`, each read back, with a checksum list |
| `make pin-orders` | the pin-order files of both levels into `doc/pins`, from the hand-off |
| `make model` | the protocol models (needs Debian's `rumur`) |

The project's own checks (`make own-checks`) are the layout rules of each routed database
(`scripts/layout_rules.sh`), the slice's clock arrival at every register and SRAM clock pin
(`scripts/clock_report.sh`), scan shift and four-state reset simulations (`tests/scan`, `tests/reset_x`),
flat timing (`scripts/flat_timing.sh`), the top's IR drop with the slices' current at their vias
(`scripts/ir_spread.sh`), and their bad inputs (`make check-cases`). The IR check reads the power of
each instance from the top's sign-off run, so it runs after it.

CI runs `.ci/run`, which calls `make ci`. The flow (four threads) starts first; the two levels'
benches run beside it at a lower priority, with coverage and mutants. CI passed on commit 22f5c2b in
27 minutes; the split of this commit is expected to take 18 to 20 minutes, from the parts' times on
this machine, and its own CI run is the measurement.
