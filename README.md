# Dawlish-PSP

Dawlish-PSP is the receive PSP framing engine, with its derived-key cache, of a 1.6 Tb/s datacenter NIC.
It sits between the packet parser and the AES-GCM engines and carries four 400 Gb/s receive streams. Each
stream has its own slice (`psp_slice`, hardened once and placed four times), which checks the PSP header,
looks the SPI up in a two-bank key cache, holds the packet in a 32 KB buffer, and sends it on realigned to
a 16-byte boundary with a 512-bit crypto descriptor beside its first beat. The top (`psp_top`) derives the
keys that slices miss, by AES-CMAC from one of two master keys, and holds the registers behind APB. The
block is built on ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, under the NIC's manufacturability rules.

![Routed slice](runs/psp_slice_route_r7.png)

*The routed slice (run r7), with fill: the west logic, the two tag SRAMs, the hold buffer's four columns,
the key SRAMs, and the east logic.*

## Status

The design is not signed off. The slice is routed, has a GDS and has had a whole `signoff run`:
SIGNOFF OPEN, 24 checks passed, open on slack, clocks, electrical and IR drop (all in
`signoff/pending`), with its figures in `runs/signoff.csv` and its worst paths in
`runs/r7_signoff_worst_paths.txt`; the top is placed on the slice's timing view and has its clock tree, but its global
route did not converge, so it has no routed database, GDS or sign-off run. Figures come from the
runs named in `runs/`: the slice's r7 was built by the flow of commit 56460e4 (the top's t4 by that
of b636286), and the sign-off figures from `signoff run signoff/psp_slice.toml` on r7's database
with the constraints and configuration of commit 3d95261.
Bench figures are from `signoff run` on the RTL frozen below.

RTL freeze: the RTL of commit ccb6844 is frozen. Any later RTL change needs a reason from a report, a
review finding or a failing test, recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate per stream, minimum-size packets | at least 400 Gb/s | 421.8 Gb/s (slice), 415.7 Gb/s (top, lowest stream) | slice and top bench `test=workload` |
| hit latency, first beat in to first beat out | at most 13 cycles | 12 (slice), 11 (top) | slice and top bench `test=workload` |
| key derivation rate | at most 56 cycles a key | 56.0 | top bench `test=keys` |
| line rate at 129 to 164 bytes | at least 400 Gb/s | 479.3 Gb/s | slice bench `test=sizes` |
| slice setup slack after placement, slow corner | no worse than -47 ps at this stage | -10 ps (r4); -44 ps (r7's placement, lookup side ungated) | r4, r7 |
| slice setup slack, routed, slow corner | 0 | -700 ps, 5,021 of 26,332 endpoints (no repair at global route) | r7, sign-off |
| slice hold slack, routed | 0 | -296 ps at the fast corner, 1,422 endpoints | r7, sign-off |
| slice global-route overflow | none | 0, after twelve extra iterations (M3 at 45%) | r7 |
| slice detailed-route violations | none | 0 | r7 |
| slice utilization, cells and SRAMs over the core | 48% to start | 55.5% routed | r7, `scripts/layout_rules.sh` |
| SLVT share | at most 28% per level | 14.3% (slice, routed), 15.5% (top, after the tree) | r7, t4 |
| slice IR drop | at most 1.0% | 1.62% (VDD), 1.60% (VSS) | r7, sign-off |
| slice insertion delay, inside the slice | 350 ps | 289 to 703 ps at the slow corner (routed view) | r7 |
| top setup slack after placement, slow corner | no worse than -47 ps at this stage | +2.2 ps (t3, every unit gated); -114 ps (t4, counters gated), worst from a slice to its packet output port | t3, t4 |
| top band utilization | 50% to start | 45.5% after the tree (25,543 cells, 8,602 of them hold buffers) | t4 |
| top global route | no overflow | did not converge (300,704 overflow, M3 most) | t4 |
| flat insertion delay and skew | at most 600 ps and 100 ps | not measured: the top is not routed | |

## Closed and open

Closed:
- Specification, plan and review table (`doc/`), with the three cases of the second review settled in
  the design and covered by tests.
- Protocol models of the key messages and the lookup pipeline (`make model`), with ten known-bad
  variants each rejected.
- Reference model with FIPS 197 and SP 800-38B answers (`python3 tests/test_model.py`).
- Full-size RTL of both levels, frozen at ccb6844. Both testbenches pass on it, with coverage (in CI)
  and with mutants: 28 of 30 caught and 19 of 20 in control logic at the slice, 28 of 30 and 16 of 20
  at the top.
- Slice placement within the stage's aim (r4), the clock tree with its constraints read again after
  it (the OpenSTA crash of r3 came from a load on the supply ports), scan stitched per clock domain,
  detailed routing to zero violations, fill and GDS (r7).
- The project's own checks, each seen to fail on bad inputs (`make check-cases`): layout rules
  (reserved tracks, trunk layers, padding, SLVT share, utilization), scan shift through every chain,
  four-state reset at RTL and gate level, and flat timing with insertion delay and skew. On the routed
  slice: scan shift passes on all eight chains (1,536 and 1,537 flops), the four-state reset passes at
  RTL and gates, and the layout rules pass but for trunk layers (below).

Open (each is a row of `signoff/pending`):
- Slice timing: -700 ps setup and -296 ps hold routed. Global routing removed its overflow by detours
  (nets routed about three times their half perimeter), and repair at global route was skipped to
  reach a first routed database. The core was sized for 55,900 cells; the slice now has 66,400 at
  synthesis and 9,000 hold buffers after the tree, and r7 placed at 53%. The flow now sizes the core
  from r7's placed cell area (299.4 x 198.7 um); no run of that core has reached routing yet.
- `scan_en` reaches the scan flops through a chain of buffers built by slew repair; a buffer tree built
  by location in the stitcher is the next change.
- Slice trunk layers: 484 shapes of clock nets that drive buffers lie below M5 (`scripts/layout_rules.sh`).
- Slice electrical (slew on 583 to 1,367 pins) and IR drop (1.6% against 1.0%).
- The top: hold repair after the tree reaches its buffer limit on the packet ports and chain links,
  and global routing does not converge in the 32 um band (t4). No routed database, GDS, flat timing
  or sign-off run of the top exists.
- The hand-off views (`make handoff`) wait for the top's routed database.
- The locked planned sizes and the requirements' cell estimates disagree (see `signoff/pending`).

## Building

The project needs OpenROAD-flow-scripts, Yosys, Verilator and OpenROAD as installed on the `chip`
machine, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs
a level off.

| Command | What it does |
|---|---|
| `make ci` | the checks CI runs: model tests, testbenches with mutants on both levels, the slice through placement, early sign-off checks and the floorplan check |
| `make slice`, `make top` | the flow of a level, stage by stage; a stage is redone only when the content of its inputs changes |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks (`make own-checks`) |
| `make handoff` | the hand-off views of both levels under `build/handoff` |
| `make model` | the protocol models (needs Debian's `rumur`) |

CI runs `.ci/run`, which calls `make ci`. The two levels' benches run side by side with coverage and
mutants; the top's mutants alone took about 20 minutes on four threads, so CI runs past the 20
minutes aimed at.
