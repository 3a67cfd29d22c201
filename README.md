# Dawlish-PSP

Dawlish-PSP is the receive PSP framing engine, with its derived-key cache, of a 1.6 Tb/s datacenter NIC.
It sits between the packet parser and the AES-GCM engines and carries four 400 Gb/s receive streams. Each
stream has its own slice (`psp_slice`, hardened once and placed four times), which checks the PSP header,
looks the SPI up in a two-bank key cache, holds the packet in a 32 KB buffer, and sends it on realigned to
a 16-byte boundary with a 512-bit crypto descriptor beside its first beat. The top (`psp_top`) derives the
keys that slices miss, by AES-CMAC from one of two master keys, and holds the registers behind APB. The
block is built on ASAP7 for 1.06 GHz (943 ps) at SS, 0.63 V, 100 C, under the NIC's manufacturability rules.

![Placed slice](runs/psp_slice_place_r1.png)

*The placed slice (run r1): west logic, the two tag SRAMs, the hold buffer's four columns with channels A
and B, the key SRAMs around channel K, and the east logic.*

## Status

The design is not signed off. Figures below come from commit `COMMIT` and the runs named in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| line rate per stream, minimum-size packets | at least 400 Gb/s | 421.8 Gb/s | slice bench `test=workload` |
| hit latency, first beat in to first beat out | at most 13 cycles | 12 | slice bench `test=workload` |
| key derivation rate | at most 56 cycles a key | 56 | top bench `test=keys` |
| slice setup slack at placement, slow corner | within 47 ps of 943 ps | -227 ps | r1 |

## Closed and open

Closed:
- Specification, plan and review table (`doc/`).
- Protocol models of the key messages and the lookup pipeline (`make model`).
- Reference model with FIPS 197 and SP 800-38B answers (`python3 tests/test_model.py`).
- Full-size RTL of both levels; the slice testbench passes on it, with coverage and mutants.

Open:
- Placed timing of the slice, and placement of the top.
- Everything from the clock tree on (routing, GDS, sign-off).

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

CI runs `.ci/run`, which calls `make ci`.
