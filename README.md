# Sharjah-CLA

Sharjah-CLA is the compressed-line allocator for one DDR5-8000 channel of a CXL memory expander. It takes compressed
64-byte host lines from the compressor, packs the two lines of each pair into one 64-byte bin where their sizes allow,
and turns host reads and writes into masked bin reads and writes toward the memory controller. When a growing line no
longer fits beside its buddy, the block rewrites the page through a one-page buffer. Reads come back through the block,
which cuts the line out of its bin for the decompressor. It is one flat ASAP7 block with 18 SRAM macros, clocked at
1.0 GHz so that one line per cycle carries the channel's 64 GB/s.

![Routed layout: metadata macros along the north edge, repack buffer at the east edge](doc/images/cla_routed.png)

The picture shows run P5 after detailed routing, drawn from its DEF by `make -f flow/Makefile.inc build/flow/6_final.png`
(generated; `scripts/layout_picture.py`): signal wiring on M2 (green), M3 (orange), M4 (purple, with the SRAMs' M4
obstructions), M5 (blue), M6 (pink, hatched; the 512-bit buses run west to east on it) and M7 (black), and the M9 mesh in
yellow. The design is **not signed off**: see Status.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | sign-off: setup -100.2 ps at SS on 209 endpoints (TNS -4.29 ns), hold -33.4 ps: not met (placed +11.6 ps, global route -65.9 ps) | P4, `signoff run` |
| write throughput | 941 lines per 1,000 cycles (bar 940) | 941 | bench `test=workload` |
| hit to memory request | within 7 cycles | 5 | bench `test=workload` |
| memory response to line | within 4 cycles | 2 | bench `test=workload` |
| cells | about 50,000 (estimate) | 72,002 at TRACKER_DEPTH 8, the smallest depth | P2, P4 |
| outline | 3:2, 46% starting utilization | core 328.32 x 219.24 um, 46.0%; die 332.64 x 223.56 um | P2, P4 |
| clock tree | insertion 350 ps (420 ps axi_clk), skew 80 ps | clk 367.3 ps and 100.1 ps skew, not met; axi_clk 266.3 ps and 4.4 ps, met | P4 routed, `make clock-figures` |
| static IR drop | 3% per rail, bumps every 43.2 um | VDD 2.79%, VSS 2.66% at 134 mW (typical): met | P4, `signoff run` (PASS ir) |
| SLVT share | at most 35% of cells | 6.5% of 91,624 cells (routed) | P4, `make vt-mix` |
| signal layers | M1 to M7 | routed on M2 to M7, 1,307,395 um; 3 router violations (M4 spacing at abutting SRAMs) | P4 |
| DRC and LVS | the kit's deck clean; every pin on its net | PASS drc (157 of 782 windows), PASS lvs | P4, `signoff run` |
| slew | 320 ps | 271 to 363 pins over, worst 424.6 ps (scan_en tree): not met | P4, `signoff run` |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | `signoff --only mutants` |
| coverage | 90% of lines and branches | 99.8% and 99.3% | `signoff --only coverage` |

## Status

Landed: the specification, interface and review table, protocol models, the full-size RTL, the testbench (ten runs
passing, mutants and coverage above their bars, coverage in CI), constraints for both modes, the project's own flow
from synthesis to GDS and views, supply feed points for static IR, the own checks, and the two functional ECOs as RTL
patches with their own bench cases.

**RTL freeze**: the RTL is frozen at commit b4b21d6 with TRACKER_DEPTH 8: 72,002 synthesized cells, a core of
328.32 x 219.24 um (46% starting utilization, 3:2, west to east the long side), die 332.64 x 223.56 um. After freeze
an RTL change needs a reason from a report, a review or a failing test (specification, RTL freeze).

Run P4, the first full pass from a clean checkout (`runs/p4_first_full_pass.rst`), placed at +11.6 ps and globally
routed with no overflow, but its hold buffers cost setup again (-65.9 ps at global route). `make signoff` routed it
in detail regardless (3 h 8 min, 3 router violations left) to GDS and views, and ran the whole sign-off command on
it: lock, size, design, structure, bench, coverage, equiv, placement, mutants, lvs, drc, power, parasitics, corners,
crossings, grid and ir pass; slack (setup -100 ps at SS) and electrical (slew, three unbuffered inputs) fail; gatesim and rtl
failed in that run and pass after a bench correction and a [[retimed]] entry (`--only` runs on the same build).
The run record lists each line. Open: timing after global route, the clock tree's insertion and skew, the whole sign-off run and its misses,
and the physical ECOs. Open items stand in `signoff/pending`.

A whole CI run took 42 minutes with 4 threads in a clean clone (the flow through global placement, placement for the floorplan check, and about 6 minutes of bench and mutants), against an aim of 20 minutes.

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the test command: four-state check, bench and mutants through `signoff`, the flow through global placement, early sign-off, floorplan check |
| `make lint` | Verilator lint of the RTL |
| `make bench` | `signoff run signoff/cla.toml --only lock,design,bench` |
| `make model` | the Murphi protocol models and the reference model's self-test (outside CI) |
| `make -f flow/Makefile.inc place` | synthesis and the project's own stages through placement |
| `make xcheck` | four-state Icarus run: no control output is unknown after reset |
| `make signoff` | the base design to GDS and views, the sign-off command, the own checks (four-state, floorplan, clock tree, Vt mix, scan flush), then both ECOs (hours; outside CI) |
| `make power-sources` | writes the supply feed points (bumps every 43.2 um on each rail) from the grid and fails unless they equal the committed `signoff/cla_power_sources.toml` |

Tools needed: the `signoff` command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, and rumur (Debian package) for `make model`.

## Documents

- `doc/spec.rst`: the specification (data layout, pipeline, repack, tracker, resets, sizes)
- `doc/interface.rst`: ports, registers and ordering
- `doc/design_review.rst`: review cases with their tests
- `doc/protocol_model.rst`: the protocol models
- `doc/verification.rst`: the test plan
- `doc/eco.rst`: the two functional ECOs
- `runs/index.rst`: the run table and records
