# Dawlish-PSP

Dawlish-PSP is the receive PSP framing engine, with its derived-key cache, of a 1.6 Tb/s datacenter NIC.
It sits between the packet parser and the AES-GCM engines and carries four 400 Gb/s receive streams. Each
stream has its own slice (`psp_slice`, hardened once and placed four times), which checks the PSP header,
looks the SPI up in a two-bank key cache, holds the packet in a 32 KB buffer, and sends it on realigned to
a 16-byte boundary with a 512-bit crypto descriptor beside its first beat. The top (`psp_top`) derives the
keys that slices miss, by AES-CMAC from one of two master keys, and holds the registers behind APB. The
block is built on ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, under the NIC's manufacturability rules.

![Placed slice](runs/psp_slice_place_r3.png)

*The placed slice (run r3): west logic, the two tag SRAMs, the hold buffer's four columns with channels A
and B, the key SRAMs around channel K, and the east logic.*

## Status

The design is not signed off, and no level is routed yet. The figures below come from commit 0afe984
(later commits change only documents) and from the runs named in `runs/`; bench figures are from
`signoff run --only bench` on that RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate per stream, minimum-size packets | at least 400 Gb/s | 421.8 Gb/s (slice), 415.7 Gb/s (top, lowest stream) | slice and top bench `test=workload` |
| hit latency, first beat in to first beat out | at most 13 cycles | 12 (slice), 11 (top) | slice and top bench `test=workload` |
| key derivation rate | at most 56 cycles a key | 56.0 | top bench `test=keys` |
| line rate at 129 to 164 bytes | at least 400 Gb/s | 479.3 Gb/s | slice bench `test=sizes` |
| top placed, four slices and the band | plan's floorplan | placed, 40,280 instances; slack not meaningful yet | t2 |
| slice setup slack after placement, slow corner | no worse than -47 ps at this stage | -74 ps (TNS -1.8 ns) | r3 |
| slice utilization, cells and SRAMs over the core | 48% to start | 48.8% | r3 |
| global-route overflow over the slice's SRAM columns | none | 0 (M6 at 31%) | r1 |
| top band utilization, cells and SRAMs over the band | 50% to start | 35.9% (2,739 um2 of cells before padding, 722 um2 of SRAM, 9,644 um2 band) | t1 |
| SLVT share | at most 28% per level | 12.8% of the placed slice's 65,379 instances (taps included) | r3 |
| insertion delay, skew, IR drop, DRC, LVS | as the specification | not measured yet | |

## Closed and open

Closed:
- Specification, plan and review table (`doc/`), with the three cases of the second review settled in
  the design and covered by tests.
- Protocol models of the key messages and the lookup pipeline (`make model`), with ten known-bad
  variants each rejected.
- Reference model with FIPS 197 and SP 800-38B answers (`python3 tests/test_model.py`).
- Full-size RTL of both levels. Both testbenches pass on it, with coverage, and with mutants: 28 of 30
  caught and 19 of 20 in control logic at the slice, 28 of 30 and 16 of 20 at the top.
- The slice through placement on its designed floorplan, with the manufacturability rules, scan and the
  early sign-off checks passing on the placed database; the top through placement on the placed
  slice's abstract (run t2), with the early checks passing on its netlist.

Open (each is a row of `signoff/pending`):
- Slice timing at placement is 27 ps short of the stage's aim; the worst paths are the hold buffer's
  lane select and the reset tree, which timing repair after the clock tree is meant to take.
- The top is placed (run t2, its logic fenced into the band during global placement), but its slack
  means nothing yet: the slice's timing view was written before the slice had a clock tree.
- The clock-tree stage crashes in OpenSTA when its hook reads the constraints again after the tree (r3).
- Everything from the clock tree on at both levels: routing, GDS, the project's own scripts for scan
  shift, four-state reset, flat timing, insertion delay and the routed-rule report, and `signoff run`.
- The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) and their make target wait for routed
  databases.
- The locked planned sizes and the requirements' cell estimates disagree (see `signoff/pending`).

## Building

The project needs OpenROAD-flow-scripts, Yosys, Verilator and OpenROAD as installed on the `chip`
machine, and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs
a level off.

| Command | What it does |
|---|---|
| `make ci` | the checks CI runs: model tests, testbenches with mutants on both levels, the slice through placement, early sign-off checks and the floorplan check |
| `make slice`, `make top` | the flow of a level, stage by stage; a stage is redone only when the content of its inputs changes |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each |
| `make model` | the protocol models (needs Debian's `rumur`) |

CI runs `.ci/run`, which calls `make ci`. It takes longer than the 20 minutes aimed at: the top's
mutants alone take about 20 minutes on four threads, beside the slice's flow through placement.
