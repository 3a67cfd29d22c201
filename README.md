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

![Routed top](runs/psp_top_route_t13.png)

*The routed top (run t13) with its wiring: the four slices, the band with its two SRAMs, the key
broadcast on M7 over slices 1 and 2, and the APB bus on M7 from the north edge.*

## Status

The design is not signed off. Both levels are routed, have a GDS and have had sign-off runs.

- The slice (ECO run r8e on r8's routed database): a whole `signoff run`, SIGNOFF OPEN with 24
  checks passed, open on slack, clocks, electrical and IR drop (all in `signoff/pending`). Figures in
  `runs/signoff.csv`, worst paths in `runs/r8e_signoff_worst_paths.txt`.
- The top (run t13, on the ECO's views): `signoff run --only` every check but `drc` and `mutants`,
  with its figures recorded. It printed SIGNOFF FAIL, since `signoff/pending` still listed eighteen
  checks that now pass; those rows are gone in this commit, and what stays open is IR drop, slack,
  clocks, electrical and levels (the slice's run is open). The mutants check ran on its own on this RTL and
  bench (29 of 30 caught, 19 of 20 in control logic). The deck's `drc` run over the top's GDS was
  not finished: on t12 it covered 98 of 576 windows in 38 minutes on two jobs, so a whole run takes
  about three hours. t12, the run before, had a stitching fault at its scan chains' ends, which
  t13 no longer has (its final netlist is proved equal to synthesis).

Figures come from the runs named in `runs/`. r8 was built by the flow of commit f360999, its ECO r8e
by that of commit c34e3da, whose sign-off configuration made the slice's figures
(`signoff run signoff/psp_slice.toml --record`). The top's t11 to t13 are described in
`runs/t11_t12_top_routing.rst`; t13 was built by the flow of commit d1888cb (its synthesis
by an earlier one, on r8's views) and timed on the slice's ECO views. Bench figures are from `signoff run` on the RTL and benches of this commit.

RTL freeze: the RTL of commit ccb6844 is frozen. Any later RTL change needs a reason from a report, a
review finding or a failing test; the two made since are listed in `runs/rtl_changes.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate per stream, minimum-size packets | at least 400 Gb/s | 421.8 Gb/s (slice), 415.7 Gb/s (top, lowest stream) | slice and top bench `test=workload` |
| hit latency, first beat in to first beat out | at most 13 cycles | 12 (slice), 11 (top) | slice and top bench `test=workload` |
| key derivation rate | at most 56 cycles a key | 56.0 | top bench `test=keys` |
| line rate at 129 to 164 bytes | at least 400 Gb/s | 479.3 Gb/s (slice), 481.8 Gb/s (top) | slice and top bench `test=sizes` |
| slice setup slack, routed, slow corner | 0 | -170 ps, 1,292 of 26,332 endpoints (-212 ps before the ECO) | r8e, sign-off |
| slice hold slack, routed | 0 | +4.7 ps at the fast corner (-79 ps before the ECO) | r8e, sign-off |
| slice detailed-route violations | none | 0 | r8, r8e |
| slice utilization, cells and SRAMs over the core | 48% to start | 51.4% routed | r8e, `scripts/layout_rules.sh` |
| SLVT share | at most 28% per level | 13.5% (slice), 19.9% (top) | r8e, t13 |
| slice IR drop | at most 1.0% | 1.28% (VDD), 1.57% (VSS) | r8e, sign-off |
| slice clock port skew | at most 47 ps | 152 ps | r8e, sign-off |
| top global route | no overflow | 0 | t11 to t13 |
| top detailed-route violations | none | 0 | t11 to t13 |
| top setup slack, slow corner | 0 | -26 ps, 10 endpoints (slice packet inputs); -78 ps at `scan_out[18]` from the slice's `scan_out[2]` | t13, sign-off |
| top hold slack | 0 | met at every corner | t13, sign-off |
| top IR drop | at most 2.0% | 34.1% (VDD), 11.9% (VSS), worst at a slice's supply pins | t13, sign-off |
| top band utilization | 50% to start | 25.0% routed in a 54 um band (35% set); the band at 50% did not route (t7) | t13 |
| flat timing | 0 | setup -170 ps at the slow corner (inside the slice), hold +3.0 ps (slow) and +3.3 ps (fast) | t13 with r8e, `make flat-timing` |
| flat insertion delay and skew | at most 600 ps and 100 ps | 494 to 870 ps, 298 ps skew (slow); 337 to 632 ps (fast) | t13 with r8e, `make flat-timing` |

## Closed and open

Closed:
- Specification, plan and review table (`doc/`), with the three cases of the second review settled in
  the design and covered by tests.
- Protocol models of the key messages and the lookup pipeline (`make model`), with ten known-bad
  variants each rejected.
- Reference model with FIPS 197 and SP 800-38B answers (`python3 tests/test_model.py`).
- Full-size RTL of both levels. Both testbenches pass on it, with coverage (in CI) and with mutants:
  28 of 30 caught and 19 of 20 in control logic at the slice, 29 of 30 and 19 of 20 at the top, whose
  bench now checks hits on bank-1 entries (a tag SRAM clocked on its falling edge is caught). The
  survivors are listed in `signoff/pending`: four at the slice and one at the top change nothing
  that reaches a port (checked with invariants or lockstep copies in private bench runs, and for the
  top's key-derivation survivor by an invariant of its round registers); one more (a tag SRAM's
  enable held on) affects power only.
- The slice: placement, clock tree, scan, repair at global route, detailed routing, fill and GDS
  (r8), and the ECO stage on its routed database (r8e: `make slice-eco`), with timing views one
  corner a session from the ECO.
- The top: global routing over the slices (the slices are core cells for the global router, whose
  blocks are blocked up to M7 otherwise), detailed routing to zero violations, fill and GDS (t11 to
  t13); no row on the die's south edge, so the grid is in one piece; scan chains stitched without
  leftover ties, so the final netlist is proved equal to synthesis (t13); its clock-domain crossings
  listed and passed.
- The project's own checks, each seen to fail on bad inputs (`make check-cases`). Scan shift passes
  on the slice's eight chains and on the top's chains with its slices; the four-state reset passes at
  RTL and on both levels' gates.
- CI: the slice's floorplan gives the timing views that the top's synthesis and early sign-off run
  need, beside the slice's placement, its early run and the floorplan check; the early runs of both
  levels pass.

Open (each is a row of `signoff/pending`):
- Slice timing: setup -170 ps after the ECO. The ECO's repairs saw their new nets through the
  wire-load model, so hold buffers that it placed on long wires cost setup once routed. The new
  `scan_out[2]` buffer stands at the port, so that output misses by 120 ps (since moved beside the
  flop in `eco.tcl`, not yet run).
- Slice clocks (port skew 152 ps against 47, clock-pin slew 68 ps on 4 pins), electrical (slew on 75
  to 83 pins, most at the register tree's leaf-buffer inputs) and IR drop (1.28% and 1.57% against
  1.0%).
- The top's packet inputs: the top's registers stand 463 ps after a slice's clock pin at the slow
  corner and 189 ps at the fast one, where the slice's own registers average 384 and 251 ps, so the
  slices' packet-input windows are met only narrowly (-26 ps on 10 endpoints in t13). The cure is in
  the slice's packet-input budgets and its `in_valid` path (`runs/t11_t12_top_routing.rst`).
- The top's slew (11 to 55 pins, worst 1.1 ns), clock-pin slew (61.0 ps on 6 pins at typical),
  reserved tracks (195 shapes of the east die-edge supply strap on reserved M7 tracks), trunk layers
  (192 shapes below M6; the slice 157 below M5), flat insertion delay (870 ps against 600) and skew
  (298 ps against 100), and the top's whole `drc` run.
- The top's IR drop: 34.1% on VDD and 11.9% on VSS against 2.0% (t13), worst at slice 2's supply
  pins. The slices draw their current through the top's narrow M7 straps (0.16 um, one of each
  supply every 10.75 um) into their M6 pins, and VDD's path is the weaker; the top's grid over the
  slices needs wider and denser straps.
- The locked planned sizes and the requirements' cell estimates disagree (see `signoff/pending`).

## Building

The project needs OpenROAD-flow-scripts, Yosys, Verilator and OpenROAD as installed on the `chip`
machine, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs
a level off.

| Command | What it does |
|---|---|
| `make ci` | the checks CI runs: model tests, testbenches with mutants on both levels, the slice through placement, early sign-off checks and the floorplan check |
| `make slice`, `make top` | the flow of a level, stage by stage, the slice's ending in its ECO on the routed database (`make slice-eco`); a stage is redone only when the content of its inputs changes |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks (`make own-checks`) |
| `make handoff` | the hand-off views of both levels under `build/handoff` |
| `make model` | the protocol models (needs Debian's `rumur`) |

CI runs `.ci/run`, which calls `make ci`. The two levels' benches run side by side with coverage and
mutants, beside the flow. The top's bench, coverage and mutants took 59 minutes on four threads on a
loaded machine, and the flow part 38 minutes on three, so CI runs past the 20 minutes aimed at.
