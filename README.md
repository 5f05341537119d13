# Sharjah-CLA

Sharjah-CLA is the compressed-line allocator for one DDR5-8000 channel of a CXL memory expander. It takes compressed
64-byte host lines from the compressor, packs the two lines of each pair into one 64-byte bin where their sizes allow,
and turns host reads and writes into masked bin reads and writes toward the memory controller. When a growing line no
longer fits beside its buddy, the block rewrites the page through a one-page buffer. Reads come back through the block,
which cuts the line out of its bin for the decompressor. It is one flat ASAP7 block with 18 SRAM macros, clocked at
1.0 GHz so that one line per cycle carries the channel's 64 GB/s.

![Layout of run P16: cells shaded by unit, SRAM macros named by group and way, the clock entry and the upper levels of the clock tree](doc/images/cla_layout.png)

The picture shows run P16 after detailed routing and the two rounds of the routed-database repair with their held routes (flow of commit 594f21e). The 16 metadata cache RAMs (class high, class
low, state and tag, one of each per way) sit along the north edge and the repack engine's two buffer RAMs at the east
edge. Cells are shaded by unit. Flops carry their unit in their names, and every other cell takes the unit that most of
the cells it shares a net with carry, so the shading follows the logic cones. The clock enters at the `clk` pin on the
south edge and goes through `clk_root_buffer` into TritonCTS's tree, drawn as lines from each buffer to its loads (wider
toward the root) down to the loads of its 16 level-4 buffers (`clkbuf_4_*`). The red frame marks the wiring detail
below, 16 x 9 um where the tag RAMs of ways 1 and 3 meet the logic, with the signal wires by layer and the power grid
left out.

![Wiring detail of run P16 at the tag RAMs of ways 1 and 3, M2 to M7](doc/images/cla_wiring.png)

Both pictures are generated from the run's DEF by `scripts/layout_picture.py`:

```
make -f flow/Makefile.inc pictures -o build/flow/6_final.def RUN=P16 COMMIT=594f21e \
  TREE_DRIVERS='clk_root_buffer$$|clkbuf_[0-9]+_.*clk_root$$'
```

**The base and both functional ECOs pass the sign-off command on the mended RTL (SIGNOFF PASS, recorded); two own clock-tree figures stay open, so the design as a whole is not signed off.** Commit 4a96431 mends four RTL faults
(specification, RTL freeze): the AXI outputs during a power-up reset, class 0 reads among memory reads, a
`RELEASED_POP` read dropped by an AXI reset, and the read tracker's last entry. The base was therefore laid out again
(run record "Runs P14 and P15: the RTL mends laid out"). Run P16, the base database, printed **SIGNOFF PASS** in its
recorded whole sign-off run (`signoff run signoff/cla.toml -j 7 --record`, 29 groups passed, 5,629 s; commit
c5fd4c8). On P16, ECO 1 (borrowing rule, 316 cells) printed **SIGNOFF PASS** (31 passed, commit 94367a9) and ECO 2
(early release, 106 cells) printed **SIGNOFF PASS** (31 passed, setup +10.7 ps, hold +3.3 ps on the shift output `axi_rdata[2]`, port skew 37.4 ps, eco_cells 106; figures under `cla_eco2` in `runs/signoff.csv`; run record "ECOs on run P16's base"). Release 1.0 is not
declared: the release build of commit 64a6d72 (`runs/release_1_0.rst`) signed off run P12's layout, whose RTL
predates the mends, and stands only as a record; P16 and its ECOs have had no `--release` run, and the three
recorded runs judged one build folder built step by step, not one clean `make signoff`. The two open own figures are
clk insertion and skew (see Status).

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +11.6 ps at SS; hold +7.6 ps at FF on registers, +2.8 ps on the shift-mode output `axi_rdata[2]`: met | P16, `signoff run` (recorded) |
| write throughput | 941 lines per 1,000 cycles (bar 940) | 941, checked to the cycle (16 lines in 17 cycles) | bench `test=workload` |
| hit to memory request | within 7 cycles | 5, checked exactly | bench `test=workload` |
| memory response to line | within 4 cycles | 2, checked exactly | bench `test=workload` |
| cells | about 50,000 (estimate) | 72,096 in sign-off's count, 18 fewer than the flow's synthesis report (72,114), as on P12 (71,894 and 71,912), after the RTL changes of 4a96431 (72,002 at freeze, 71,912 after b8d3fac) | P16; P2, P4, P5, P6 |
| outline | 3:2, 46% starting utilization | core 328.32 x 219.24 um, 46.0%, aspect 1.4975; die 332.64 x 223.56 um (74,365 um2) | P6, `signoff run` (goals pass) |
| clock tree | insertion 350 ps (420 ps axi_clk), skew 80 ps, port registers within 50 ps of the mean | clk 370.6 ps with the late derate (353.0 nominal) and skew 84.2 ps: not met; port registers 37.4 ps (0 of 2,232 over): met; axi_clk 279.7 ps, met | P16, `make clock-figures` and `signoff run` (clocks); P12: 368.4 ps, 92.3 ps |
| static IR drop | 3% per rail, bumps every 43.2 um | VDD 2.86%, VSS 2.65% at 134.17 mW (estimate: typical-only SRAM views) | P16, `signoff run` (ir); P12: 2.69%, 2.68% |
| SLVT share | at most 35% of cells | 6.8% of 86,661 cells (routed) | P16, `make vt-mix` |
| signal layers | M1 to M7 | routed on M2 to M7, 1,316,972 um, 0 router violations, 0 opens, 0 shorts | P16, `signoff run` (routing) |
| DRC and LVS | the kit's deck clean; every pin on its net | PASS drc (157 of 782 windows), PASS lvs; on P11 also with `--seed 1` and `--seed 2` | P16 `signoff run`; P11 with the seeds |
| slew | 320 ps | 303.4 ps at SS, 0 pins over: met | P16, `signoff run` (electrical); P12: 297.1 ps |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 | P16 `signoff run` (mutants, coverage), and on commit 30f4e28 |
| coverage | 90% of lines and branches | 99.8% and 99.3% | the same runs |
| functional ECOs | at most 400 cells each, base kept, each signed off | ECO 1 316 cells, ECO 2 106 cells, 0 moved, pins, outline, clock tree and placement frozen; ECO 1 SIGNOFF PASS (setup +10.9 ps, port skew 37.2 ps); ECO 2 SIGNOFF PASS (setup +10.7 ps, port skew 37.4 ps) | P16 ECO 1 and ECO 2, `signoff run` (recorded) |

## Status

Run P16 is the base routed database of the mended RTL (4a96431), with the flow of commit 594f21e
(`runs/p14_mends.rst`):
- Run P14 built it from an empty build folder on this host with `make base-build THREADS=8`: 72,114 synthesized
  cells, global route setup +16.7 ps and hold +5.2 ps with no congestion, detailed route with 0 violations. Two port
  registers behind a split ingress clock gate came 57.9 ps before the mean, where sign-off allows 50. Commit 31ad770
  buffers such a gate's output in the routed repair, which made run P15 from P14's detailed route.
- P15's recorded sign-off run printed SIGNOFF FAIL with 27 groups passed: `electrical` failed on three AXI outputs
  driven by their reset gates with no buffer, and `slack` on hold at FF (-1.9 ps in func, -2.2 ps in shift) on one
  input register. Commits 7b91b52 and 594f21e add a buffer on each gate-driven output and a delay buffer on listed hold
  pins to the second routed repair round, which made P16 (39 cells more). Its views are committed (ea4e7c7).
- P16's recorded sign-off run (`signoff run signoff/cla.toml -j 7 --record`, 5,629 s): **SIGNOFF PASS**, 29 passed.
  Setup +11.632 ps at SS, hold +7.625 ps at FF (func) and +2.822 ps on the shift-mode output `axi_rdata[2]`, port
  skew 37.4 ps, IR 2.86% and 2.65%, 134.17 mW, slew 303.4 ps, 0 router violations. Its figures are in
  `runs/signoff.csv` (commit c5fd4c8).
- Own checks on P16: four-state check, floorplan check, Vt mix (6.8% SLVT of 86,661 cells) and scan flush pass, and
  each fails on its bad input. The clock figures fail: clk insertion 370.6 ps against 350 and skew 84.2 ps against 80
  with the late derate (port spread 37.4 ps, 0 of 2,231 over 50: pass).
- **Weakness:** the assertion in the register file that checks that the AXI output gates open only over clear flops
  fires from a random power-up state before the reset has acted (Verilator with random initialisation, seeds 11 and
  18). No check runs the RTL from a random start with assertions on. Requiring the synchronized AXI reset to be
  released as well mends it, but that text change alters the synthesized netlist (72,114 to 72,069 cells), so it waits
  for the next layout.
- **Weakness:** `make` gives run P12's layout only on some hosts (run record "Run P13: the base rebuilt on another
  host"); each host repeats its own result.
- These two figures stay open in `signoff/pending`, with their best figure and cause, after three tree structures of
  our own (`runs/p7_closure.rst`): clk insertion and clk skew.

The release build of commit 64a6d72 (`runs/release_1_0.rst`) signed off run P12, the RTL before 4a96431: `cla`,
`cla_eco1` and `cla_eco2` recorded SIGNOFF PASS, and `--release` passed on `cla` and `cla_eco1`. Those runs do not
cover the present RTL.

**RTL freeze**: the RTL is frozen at commit b4b21d6 with TRACKER_DEPTH 8: 72,002 synthesized cells, a core of
328.32 x 219.24 um (46% starting utilization, 3:2, west to east the long side), die 332.64 x 223.56 um. After freeze
an RTL change needs a reason from a report, a review or a failing test (specification, RTL freeze). Commit b8d3fac
wires the request-kind bits of two request IDs, for the sign-off rtl check on run P5 (71,912 cells), and commit
4a96431 mends four faults, each with a bench case in the run `test=corners` that fails without it (72,114 cells).

Closure work since P6 (`runs/p7_closure.rst`): three own clock-tree structures were judged on P6's placement and
spread the arrivals more than the tree builder's (103 to 162 ps against 75 ps), so the builder's tree stays with the
SRAM clocks a stage earlier; the scan chains are restitched after the tree; a shift-mode hold repair follows the tree;
nets above 64 loads are split. Run P7 carried these to a detailed route with 0 violations. The tree stage needed 40%
fewer hold buffers, the latest SRAM clock came 30 ps earlier, the shift-mode reset removal was repaired and the
port-register spread fell from 58.8 to 52.8 ps (16 registers over, against 123), but P7 is not a candidate for
sign-off: a 20 ps global-route hold margin over-buffered the memory response inputs (setup -85.7 ps at global route),
and the restitch stage moved a buffer that also drove `dcp_line[197]`, which the sign-off equiv and gate-level checks
caught. P7's whole sign-off run ended SIGNOFF FAIL with 21 checks passed; slew and shift output hold now pass, and port
skew read 52.8 ps (against 50). Both faults are fixed in the flow (margins back to P6's, the restitch tail rule with a
check that fails on the old rule). Run P8, from a clean checkout with these fixes, reached global route at -5.0 ps
setup and -17.9 ps hold with no overflow, and was the best routed base until P10.

The two functional ECOs (`doc/eco.rst`) are patched into run P16's final database by `make eco1` and `make eco2`
(run record "ECOs on run P16's base"). Both patches apply to the mended RTL unchanged. ECO 1 (borrowing rule) adds
316 cells and moves none (at most 400), routes its 668 nets with every other wire held and 0 violations, and reads
setup +10.9 ps and hold +8.0 ps in the project's timing script. ECO 2 (early release) adds 106 cells, moves none,
routes 244 nets with 0 violations, and reads setup +10.7 ps and hold +8.0 ps. For both, the own equivalence check
passes and fails on a wrong patch, and the scan flush passes. Their views are committed in `views/eco1` and
`views/eco2` and listed under `[[rebuilt]]` in their sign-off configurations. ECO 1's whole sign-off run printed
**SIGNOFF PASS** (`signoff run signoff/cla_eco1.toml -j 7 --record`, 31 passed, setup +10.9 ps, hold +2.6 ps on the
shift output `axi_rdata[2]`, port skew 37.2 ps, eco_cells 316; figures under `cla_eco1` in `runs/signoff.csv`).
ECO 2's run printed **SIGNOFF PASS** (`signoff run signoff/cla_eco2.toml -j 7 --record`, 31 passed, setup +10.7 ps, hold +3.3 ps on the shift output `axi_rdata[2]`, port skew 37.4 ps, eco_cells 106; figures under `cla_eco2` in `runs/signoff.csv`). Its first try
was stopped by the out-of-memory killer beside ECO 1's run, and the run was made again.

On the RTL before 4a96431 the same ECOs were signed off on run P12 (`runs/eco_p12.rst`): ECO 1 337 cells, ECO 2 77,
both SIGNOFF PASS.

`make ci` took 15 minutes with 4 threads in a clean clone of commit d01efb3, beside a detailed route (bench 14 of 14, mutants, coverage, the early sign-off run on the placed database, the floorplan check and its faulty input), against an aim of 20 minutes.

## Using the repository

| command | what it does |
|---|---|
| `.ci/run` | the test command: four-state check, bench and mutants through `signoff`, the flow through global placement, early sign-off, floorplan check |
| `make lint` | Verilator lint of the RTL |
| `make bench` | `signoff run signoff/cla.toml --only lock,design,bench` |
| `make model` | the Murphi protocol models and the reference model's self-test (outside CI) |
| `make -f flow/Makefile.inc place` | synthesis and the project's own stages through placement |
| `make xcheck` | four-state Icarus run of three power-ups (pins released together, `rst_n` first, `axi_aresetn` first): no control output is unknown from the first clk edge of the reset to 300 cycles after release; passes on commit 6ba3b2b, and `make xcheck-selftest` fails its two bad inputs |
| `make signoff` | the base design to GDS (with the routed-database ECO stages) and views, the whole sign-off command (`--record`), the own checks (four-state, floorplan, clock tree, Vt mix, scan flush), then both ECOs with their views and sign-off (hours; outside CI). `make -j 3 signoff SIGNOFF_JOBS=7` runs the parts side by side once the base is built; while the own clock figures fail it stops starting parts after them, and `make -k` runs every part and still exits non-zero |
| `make -f flow/Makefile.inc eco` | the routed-database timing repair (ECO) stages, func then shift mode, after detailed routing |
| `make -f flow/Makefile.inc pictures RUN=... COMMIT=...` | the README's layout picture and wiring detail from `build/flow/6_final.def`, each at most 250 KB |
| `make views` | the hand-off views of the routed base database in `build/flow/views/`: LEF, Liberty at SS, TT and FF, netlists, SPEF and the SDC of each mode (`make views-eco1`, `make views-eco2` for the ECOs) |
| `make views-commit` | builds the views and copies the LEF, Liberty and SDC files into `views/`, which sign-off's rebuilt check compares |
| `make -f flow/Makefile.inc views-commit-eco1` | the same for ECO 1 into `views/eco1` (and `views-commit-eco2`) |
| `make -f flow/Makefile.inc build/flow/6_final.png` | the whole routed layout with its signal wiring |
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
- `doc/integration.rst`: integration notes (pin map, port budgets, clocks, resets, scan, supplies, revisions, limits)
- `runs/index.rst`: the run table and records
