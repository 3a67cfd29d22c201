# Dawlish-PSP

Dawlish-PSP is the receive PSP framing engine, with its derived-key cache, of a 1.6 Tb/s datacenter NIC.
It sits between the packet parser and the AES-GCM engines and carries four 400 Gb/s receive streams. Each
stream has its own slice (`psp_slice`, hardened once and placed four times), which checks the PSP header,
looks the SPI up in a two-bank key cache, holds the packet in a 32 KB buffer, and sends it on realigned to
a 16-byte boundary with a 512-bit crypto descriptor beside its first beat. The top (`psp_top`) derives the
keys that slices miss, by AES-CMAC from one of two master keys, and holds the registers behind APB. The
block is built on ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, under the NIC's manufacturability rules.

![Routed slice](runs/psp_slice_route_r8.png)

*The routed slice (run r8), with fill: the west logic, the two tag SRAMs, the hold buffer's four columns,
the key SRAMs, and the east logic.*

## Status

The design is not signed off. The slice is routed, has a GDS and has had a whole `signoff run`:
SIGNOFF OPEN, 24 checks passed, open on slack, clocks, electrical and IR drop (all in
`signoff/pending`), with its figures in `runs/signoff.csv` and its worst paths in
`runs/r8_signoff_worst_paths.txt`. The top is placed on the routed slice's timing views and has its
clock tree, but its global route does not converge, so it has no routed database, GDS or sign-off run.

Figures come from the runs named in `runs/`. The slice's r8 was built by the flow of commit f360999
(later commits leave the slice's flow unchanged), and its sign-off figures come from
`signoff run signoff/psp_slice.toml --record` on r8's database with the configuration of commit
5f4fa31. The top's runs t5 to t10 are described in
`runs/t5_t10_top_clock_and_band.rst`. Bench figures are from `signoff run` on the RTL of this commit.

RTL freeze: the RTL of commit ccb6844 is frozen. Any later RTL change needs a reason from a report, a
review finding or a failing test; the two made since are listed in `runs/rtl_changes.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate per stream, minimum-size packets | at least 400 Gb/s | 421.8 Gb/s (slice), 415.7 Gb/s (top, lowest stream) | slice and top bench `test=workload` |
| hit latency, first beat in to first beat out | at most 13 cycles | 12 (slice), 11 (top) | slice and top bench `test=workload` |
| key derivation rate | at most 56 cycles a key | 56.0 | top bench `test=keys` |
| line rate at 129 to 164 bytes | at least 400 Gb/s | 479.3 Gb/s (slice), 481.8 Gb/s (top) | slice and top bench `test=sizes` |
| slice setup slack after placement, slow corner | no worse than -47 ps at this stage | -26.8 ps | r8 |
| slice setup slack, routed, slow corner | 0 | -212 ps, 2,119 of 26,332 endpoints | r8, sign-off |
| slice hold slack, routed | 0 | -79 ps at the fast corner, 21 endpoints (scan links) | r8, sign-off |
| slice global-route overflow | none | 0, after twelve extra iterations (M3 at 38%) | r8 |
| slice detailed-route violations | none | 0 | r8 |
| slice utilization, cells and SRAMs over the core | 48% to start | 51.4% routed | r8, `scripts/layout_rules.sh` |
| SLVT share | at most 28% per level | 13.4% (slice, routed) | r8 |
| slice IR drop | at most 1.0% | 1.28% (VDD), 1.44% (VSS) | r8, sign-off |
| slice insertion delay, inside the slice | 350 ps | 235 to 510 ps at the slow corner (routed view) | r8 |
| slice clock port skew | at most 47 ps | 153 ps | r8, sign-off |
| top setup slack after placement, slow corner | no worse than -47 ps at this stage | -185 ps (t9), -123 ps at a lower density (t10); after the tree and repair -53 ps (t10) | t9, t10 |
| top band utilization | 50% to start | 21.6% at the floorplan in a 54 um band (35% set); the band at 50% did not route (t7) | t9 |
| top global route | no overflow | did not converge (278,145 overflow, M3 and M5 over the slices, M7 1.5% used) | t9, t10 |
| flat insertion delay and skew | at most 600 ps and 100 ps | not measured: the top is not routed | |

## Closed and open

Closed:
- Specification, plan and review table (`doc/`), with the three cases of the second review settled in
  the design and covered by tests.
- Protocol models of the key messages and the lookup pipeline (`make model`), with ten known-bad
  variants each rejected.
- Reference model with FIPS 197 and SP 800-38B answers (`python3 tests/test_model.py`).
- Full-size RTL of both levels. Both testbenches pass on it, with coverage (in CI) and with mutants:
  28 of 30 caught and 19 of 20 in control logic at the slice (r8's sign-off run), 28 of 30 and 19 of
  20 at the top, whose bench gained two tests for three earlier survivors. Four of the remaining
  survivors change nothing that reaches a port, which was checked in bench runs of a private copy of
  the RTL with an invariant or a lockstep copy of the mutated logic; one (a tag SRAM's clock
  inverted, at the top) has no test yet. All are listed in `signoff/pending`.
- The slice on its resized core (r8): placement within the stage's aim, the clock tree with its
  constraints read again after it, scan stitched per clock domain with a `scan_en` buffer tree,
  repair at global route, detailed routing to zero violations, fill, GDS, timing views one corner a
  session without the inputs' driving cell, and a whole sign-off run.
- The project's own checks, each seen to fail on bad inputs (`make check-cases`). On the routed
  slice: scan shift passes on all eight chains, the four-state reset passes at RTL and gates, and the
  layout rules pass but for trunk layers (below).
- CI: the slice's floorplan gives the timing views that the top's synthesis and early sign-off run
  need, beside the slice's placement, its early run and the floorplan check; the early runs of both
  levels pass.

Open (each is a row of `signoff/pending`):
- Slice timing: -212 ps setup and -79 ps hold routed. Repair at global route put six hold buffers in
  series on a shared control net (`u_hold_buffer.write_lane_reg`), and the register tree's arrivals
  spread over 266 to 646 ps (slow). There is no ECO stage on the routed database yet.
- Slice clocks (port skew 153 ps against 47), electrical (slew on 60 to 186 pins, `scan_out[2]`
  unbuffered) and IR drop (1.28% and 1.44% against 1.0%).
- Slice trunk layers: 126 shapes of clock nets that drive buffers lie below M5 (484 in r7).
- The top: global routing does not converge. The key broadcast runs from the band over slices 1 and
  2 to slices 0 and 3, and a slice's 288 key and SPI pins lie within 42 um of its north edge; the
  router puts these runs on M3 and M5 over the slices, where they are blocked, and leaves M7 almost
  unused. The next steps are to find why the router leaves M7 unused there, and to spread the
  slice's key pins along its edge, which takes a new slice run. The top's hold repair at
  its packet ports depends on the lead of its registers over the slices' clock pins, which the flow
  now takes from the slice's fast view: hold buffers after the tree fell from 8,783 (t9) to 713
  (t10). The top's placement misses the stage's aim (-123 to -185 ps). No routed database, GDS, flat
  timing or sign-off run of the top exists, and the hand-off views (`make handoff`) wait for it.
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
mutants, beside the flow. The top's bench, coverage and mutants took 59 minutes on four threads on a
loaded machine, and the flow part 38 minutes on three, so CI runs past the 20 minutes aimed at.
