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

![Routed top](runs/psp_top_route_t14.png)

*The routed top (run t14) with its wiring: the four slices, the band with its two SRAMs, the key
broadcast on M7 over slices 1 and 2, and the APB bus on M7 from the north edge.*

## Status

The design is not signed off. Both levels are routed, have a GDS and have had whole sign-off runs.

- The slice (ECO run r8e on r8's routed database): a whole `signoff run`, SIGNOFF OPEN with 24
  checks passed, open on slack, clocks, electrical and IR drop (all in `signoff/pending`). Figures in
  `runs/signoff.csv`, worst paths in `runs/r8e_signoff_worst_paths.txt`. A second ECO round (r8f)
  routed the whole slice globally again and lost 80 ps of setup, so it was not kept
  (`runs/r8f_slice_eco.rst`).
- The top (run t14, built and timed on the slice's r8e views): a whole `signoff run`, SIGNOFF OPEN
  with 25 checks passed (DRC, LVS, equivalence, gate simulation, crossings, clocks, mutants and the
  rest), open on IR drop, slack, electrical and levels (the slice's run is open). A first whole run
  printed SIGNOFF FAIL for one reason only: `signoff/pending` still listed `drc`, which passes
  (576 of the die's 2,880 windows, no marker beyond the rules that stock blocks break); the row was
  removed and the run repeated. Figures in `runs/signoff.csv` and `runs/t14_top_grid.rst`, worst
  paths in `runs/t14_signoff_worst_paths.txt`.
- The top's IR drop is a `tool:` row: the drop solver joins each slice's whole current to the
  middle of each of its one-track supply pins, so sign-off reads 34.1% where the top's grid drops
  1.81% (VDD) and 1.99% (VSS) with the slices' current at the vias onto those pins
  (`scripts/ir_spread.sh`, in `make own-checks`; `runs/t13_top_ir_drop.rst`).

Figures come from the runs named in `runs/`. r8 was built by the flow of commit f360999, its ECO r8e
by that of commit c34e3da, whose sign-off configuration made the slice's figures
(`signoff run signoff/psp_slice.toml --record`). t14 was built by the flow of commit f95be8e from
synthesis on r8e's views, and its sign-off figures come from `signoff run signoff/psp_top.toml
--record` with this commit's configuration. Bench figures are from `signoff run` on the RTL and benches of this commit.
The slice's floorplan script now gives the SRAM grid a smaller halo than r8's; the slice has not
been built with it yet.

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
| SLVT share | at most 28% per level | 13.5% (slice), 20.0% (top) | r8e, t14 |
| slice IR drop | at most 1.0% | 1.28% (VDD), 1.57% (VSS) | r8e, sign-off |
| slice clock port skew | at most 47 ps | 152 ps | r8e, sign-off |
| top global route | no overflow | 0 | t11 to t14 |
| top detailed-route violations | none | 0 | t11 to t14 |
| top setup slack, slow corner | 0 | -37 ps on 33 endpoints: the key derivation's S-box inputs, the slices' packet inputs (-23 ps), and scan outputs (-81 ps at `scan_out[18]` from the slice's `scan_out[2]`) | t14, sign-off |
| top hold slack | 0 | +4.9 ps | t14, sign-off |
| top IR drop | at most 2.0% | sign-off 34.1% (VDD), 11.9% (VSS), see the `tool:` row; 1.81% and 1.99% with the slices' current at their vias | t14, sign-off and `scripts/ir_spread.sh` |
| top band utilization | 50% to start | 25.1% routed in a 54 um band (35% set); the band at 50% did not route (t7) | t14 |
| flat timing | 0 | setup -170 ps at the slow corner (inside the slice); hold -24 ps at the slow corner (`scan_in[34]` to `cmd_key[33]_reg`), +3.1 ps at the fast one | t14 with r8e, `make flat-timing` |
| flat insertion delay and skew | at most 600 ps and 100 ps | 497 to 872 ps, 296 ps skew (slow); 339 to 633 ps, 241 ps (fast) | t14 with r8e, `make flat-timing` |

## Closed and open

Closed:
- Specification, plan and review table (`doc/`), with the three cases of the second review settled in
  the design and covered by tests.
- Protocol models of the key messages and the lookup pipeline (`make model`), with ten known-bad
  variants each rejected.
- Reference model with FIPS 197 and SP 800-38B answers (`python3 tests/test_model.py`).
- Full-size RTL of both levels. Both testbenches pass on it, with coverage (in CI; 99.7% of lines
  and branches at the top) and with mutants: 28 of 30 caught and 19 of 20 in control logic at the
  slice, 29 of 30 and 19 of 20 at the top (t14's whole run), whose bench checks hits on bank-1
  entries (a tag SRAM clocked on its falling edge is caught). The
  survivors are listed in `signoff/pending`: four at the slice and one at the top change nothing
  that reaches a port (checked with invariants or lockstep copies in private bench runs, and for the
  top's key-derivation survivor by an invariant of its round registers); one more (a tag SRAM's
  enable held on) affects power only.
- The slice: placement, clock tree, scan, repair at global route, detailed routing, fill and GDS
  (r8), and the ECO stage on its routed database (r8e: `make slice-eco`), with timing views one
  corner a session from the ECO.
- The top: global routing over the slices (the slices are core cells for the global router, whose
  blocks are blocked up to M7 otherwise), detailed routing to zero violations, fill and GDS (t11 to
  t14); scan chains stitched without leftover ties, so the final netlist is proved equal to
  synthesis; its clock-domain crossings listed and passed. Since t14 no wire lies on a reserved M7
  track, the clock checks pass, the rows beside the round-key SRAMs have their grid's vias, and the
  deck's DRC run over the top's GDS passes.
- The project's own checks, each seen to fail on bad inputs (`make check-cases`). Scan shift passes
  on the slice's eight chains and on the top's chains with its slices; the four-state reset passes at
  RTL and on both levels' gates; the top's IR drop with the slices' current at their vias passes
  (t14).
- CI: the slice's floorplan gives the timing views that the top's synthesis and early sign-off run
  need, beside the slice's placement, its early run and the floorplan check; the early runs of both
  levels pass.

Open (each is a row of `signoff/pending`):
- Slice timing: setup -170 ps after the ECO. The ECO's repairs saw their new nets through the
  wire-load model, so hold buffers that it placed on long wires cost setup once routed. The new
  `scan_out[2]` buffer stands at the port, so that output misses by 120 ps, and the top's
  `scan_out[18]` by 81 ps with it. A round that gives only hold repair placement estimates and keeps
  r8's guides is the next step (`runs/r8f_slice_eco.rst`).
- Slice clocks (port skew 152 ps against 47, clock-pin slew 68 ps on 4 pins), electrical (slew on 75
  to 83 pins, most at the register tree's leaf-buffer inputs) and IR drop (1.28% and 1.57% against
  1.0%, at the tag SRAMs and at a row beside one, whose rails lack the grid's vias in r8's floorplan).
- The top's setup: -37 ps on 33 endpoints. The key derivation's round misses from `phase_b_reg` to
  the S-box inputs (-37 ps), the slices' packet inputs by 23 ps (the top's registers stand 463 ps
  after a slice's clock pin at the slow corner and 189 ps at the fast one, where the slice's own
  registers average 384 and 251 ps, so their windows are narrow; `runs/t11_t12_top_routing.rst`),
  and the scan outputs fed by the slices' `scan_out[2]` by up to 81 ps.
- The top's slew (1 to 28 pins, worst 0.41 ns), trunk layers (45 shapes below M6; the slice 157
  below M5), flat hold at the slow corner (-24 ps at a scan input: in flat timing the mean clock
  arrival counts the slices' registers too, 602 ps against the top's 733), flat insertion delay
  (872 ps against 600) and skew (296 ps against 100).
- The top's IR drop, a `tool:` row: sign-off reads 34.1% at the slices' nodes; with the slices'
  current at their vias the top's grid drops 1.81% on VDD and 1.99% on VSS (t14), the latter in the
  channel between the round-key SRAMs, just within the 2.0%.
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

The project's own checks (`make own-checks`) are the layout rules of each routed database
(`scripts/layout_rules.sh`), scan shift and four-state reset simulations (`tests/scan`, `tests/reset_x`),
flat timing (`scripts/flat_timing.sh`), the top's IR drop with the slices' current at their vias
(`scripts/ir_spread.sh`), and their bad inputs (`make check-cases`). The IR check reads the power of
each instance from the top's sign-off run, so it runs after it.

CI runs `.ci/run`, which calls `make ci`. The two levels' benches run side by side with coverage and
mutants, beside the flow. CI passed on commit 616e244 in 25 minutes, past the 20 minutes aimed at.
