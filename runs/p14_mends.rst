Runs P14 and P15: the RTL mends laid out
========================================

Commit 4a96431 changes the RTL in four places (specification, RTL freeze) and makes the route stage's congestion gate
read the report of the global route just run. The base layout of run P12 predates it, so the base is laid out again
from a clean build folder on this host (AMD EPYC, 15 cores, 47 GB): ``make base-build THREADS=8``, started at 17:35 on
2026-12-24 from commit 4a96431.

Run P14
-------

Synthesis gives 72,114 cells (71,912 before the mends). The outline and floorplan are those of the frozen RTL. The
stages read better than runs P8 to P13 up to the detailed route:

::

   stage                         P14 (4a96431)                      P8 to P13
   placement                     setup +14.6 ps, hold +14.0 ps      --
   clock tree, after repair      setup -5.8 ps, hold +3.7 ps        --
   global route                  setup +16.7 ps, hold +5.2 ps,      setup -5.0 ps, hold -17.9 ps,
                                 0 congested gcells                 0 congested gcells
   detailed route                0 violations, 3,405 s, 39.7 GB     0 violations, 2,840 s, 40.1 GB (P13)
   repair round 1, before        setup -26.4 ps, hold -13.9 ps      setup -31.9 ps, hold -23.0 ps (P13)
   repair round 1, after         +10.7 / +8.0 ps; 1,043 new cells,  +10.1 / +8.0 ps; 245 new cells (P13)
                                 2,045 nets
   held route, round 1           2,135 nets in 2 rounds (36, then   710 nets in 4 rounds and a closing
                                 0 violations), 2,369 s, 36.0 GB    round (P13)
   repair round 2                +11.6 / +8.0 ps; 32 new cells      +10.1 / +8.0 ps (P13)
   held route, round 2           69 nets in 2 rounds, 0 violations  70 nets, 0 violations (P13)

The congestion summary now names the report that it counted: ``congested_gcells 0`` from ``congestion_second.rpt``,
the incremental route after the second setup round.

The port registers did not come out right. Both routed repair rounds read them on the extracted wires::

   eco func: 2205 port registers, mean 330.8 ps, 271.5 to 372.1 ps, 418 more than 20 ps late, 369 more than 20 ps early
   eco func: 2205 port registers, mean 329.7 ps, 271.8 to 365.5 ps, 393 more than 20 ps late, 300 more than 20 ps early

The earliest two, ``u_front_end.ingress_line[179]`` and ``[51]``, are the only loads of the clone
``u_front_end.u_ingress_gate.u_icg_split_44`` of the ingress clock gate. They are clocked 57.9 ps before the mean,
where sign-off allows 50 ps (on P13 the flow's figure read 40.4 ps and sign-off 45.0 ps). The next earliest register
is 34.5 ps before the mean. The repair moved the drivers of late port registers up the tree, but nothing moved early
ones. P14 reached ``6_final.odb`` and its GDS at 20:31. The views had not been written when the build was stopped,
and P14 has no sign-off run.

Run P15
-------

Commit 31ad770 gives every local driver with a port register more than 38 ps before the mean a buffer of the local
drivers' cell (``BUFx4f_ASAP7_75t_L``) between it and all its loads, in the same place of the routed repair where late
drivers are raised. P15 is P14 from its detailed route on (``5_route.odb`` kept), with that rule.

::

   stage                         P15 (31ad770)
   repair round 1, before        setup -26.4 ps, hold -13.9 ps; port registers mean 330.8 ps, 271.5 to 372.1 ps
   repair round 1                2 late drivers raised, 1 early driver buffered; 1,046 new cells, 17 resized or
                                 moved, 2,051 nets; +10.7 / +8.0 ps after
   shift repair, round 1         28 new cells, 56 nets
   held route, round 1           2,141 nets in 2 rounds (36, then 0 violations), 2,700 s, 36.0 GB
   repair round 2, before        setup +7.9 ps, hold +1.5 ps; port registers mean 329.8 ps, 289.5 to 365.6 ps
   repair round 2                1 early driver buffered again; 35 new cells, 73 nets; +11.6 / +8.0 ps after
   held route, round 2           75 nets in 2 rounds (2, then 0 violations), 960 s, 7.8 GB
   final                         35,718 um2 of cells, 50% utilization

The buffer took the two ingress registers from 57.9 to 40.3 ps before the mean. The second round, at the same 38 ps
threshold, put a second buffer in front of them. Both buffers are named ``port_delay_buffer_0`` by the rule, and the
tool made the second name unique. The next earliest register is then 34.6 ps before the mean.

The stages up to the GDS ran from 20:33 to 21:48 (``5_route.odb`` kept). The GDS was not streamed again in that run,
because the final DEF had no recipe of its own and make kept its old date. Commit e9d6b92 gives it one, and the GDS
was streamed by hand (``make -f flow/Makefile.inc gds``) at 22:01, before the views were committed and the sign-off
started. P15's ``6_final.def`` has SHA-256 ``f7e1f8b51c4f2898...`` and its netlist ``views/cla.v`` ``5579f1eeb50e8c24...``.

Own checks on P15 (``make -k -f flow/Makefile.inc clock-figures vt-mix check-floorplan check-floorplan-bad
clock-figures-bad clock-figures-port-bad vt-mix-bad scan-flush scan-flush-bad THREADS=2``):

::

   clock figures     FAIL  clk insertion 370.6 ps (353.0 nominal) against 350, skew 84.2 ps (80.2 nominal) against 80
                     pass  port spread 37.4 ps, 0 of 2,231 over 50; axi_clk 279.6 ps, 3.7 ps
   Vt mix            pass  SLVT 6.8% of 86,656 cells
   floorplan, scan flush   pass; every bad input fails

Recorded sign-off run on P15 (``signoff run signoff/cla.toml -j 6 --record``, started 22:02)::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between: axi_arready, axi_bvalid, axi_irq
   FAIL  slack        43 of 45 items passed
         fail hold/func/FF: -0.001878 ns, cmp_line[443] to u_front_end.ingress_line[443]$_DFF_P_/D
         fail hold/shift/FF: -0.002228 ns, the same path
   PASS  rebuilt, size, structure, design, bench (15 of 15), coverage, equiv, placement, grid, gatesim (24 of 24),
         mutants, rtl, crossings, lvs, parasitics, corners, power, drc (157 of 782 windows), exceptions,
         constrained, clocks, sdc, ir, macros, routing, goals
   SIGNOFF FAIL cla (not signed off): 27 passed; failed: slack, electrical (5,825 s)
   setup_slack_ns=0.011632 power_mw=134.17 wire_length_um=1.317e+06 synth_cells=72096 bench_repacks=164
   port_skew/func/SS/clk 0.037367 ns (at most 0.05), 0 of 2232 port registers over
   drop/VDD 2.8639 % (at most 3); drop/VSS 2.6456 % (at most 3)
   slew/func/SS 0 pins over; worst 0.3034 ns (at most 0.32)

The run wrote its figures into ``runs/signoff.csv``. They were not committed, because P15 is not signed off, so the
record still holds run P12's figures.

The three AXI outputs are driven by the reset gates of 4a96431 (AND2x2 and NOR2x1), which no stage buffers. The other
register-driven outputs go through an inverter, because the scan flops have only QN. The hold miss is on an input
register clocked 30 ps after the register that the port budget counts from at FF; the repair's session, with both
corners loaded, read that path at +8 ps or more.

Run P16
-------

Commits 7b91b52 and 594f21e lets the second routed repair round buffer every output
port that a gate other than an inverter drives, and put a delay buffer in front of each data pin listed in
``flow/signoff_fixes.txt``. The first round is unchanged, since the step needs ``ECO_FIXES``, which only the second
round sets, so P16 keeps P15's stages through the first held route (their dates were brought forward by hand, their
content being what the new script makes). The first try stopped on RSZ-3001 because the test took 829 register- and
inverter-driven ports for gates. The second round then added 39 cells (35 of the repair, 3 port buffers, 1 hold
buffer) and left setup +11.6 ps and hold +8.0 ps in its session.

ECO builds on P15 were started at 22:02 and stopped at 22:40, when P16 was started, because their repair reads the
base database: ECO 1's patch added 304 cells and removed 319 (0 moved), ECO 2's added 100 and removed 83 (0 moved).
Neither reached its routed repair.

P16 was finished, streamed and given its views by ``make base-build THREADS=8`` (23:40 to 00:12; the GDS was
streamed again in the same run). Its DEF has SHA-256 ``31737c1e55fa3b56...`` and its netlist ``8c0647c346a337d2...``;
its views are committed (ea4e7c7). Own checks: clock figures FAIL as on P15 (clk 370.6 ps and 84.2 ps; port spread
37.4 ps and axi_clk 279.7 ps pass), Vt mix pass (6.8% of 86,661 cells), scan flush pass.

A sign-off run of the two groups that failed on P15 (``signoff run signoff/cla.toml --only
slack,electrical,parasitics -j 12``, not recorded, 1,278 s)::

   PASS  electrical   13 of 13 items passed      port_buffers: 0 ports meet logic with no buffer or pad between
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   setup/func/SS   +11.632 ps   u_memory_port.read_pointer[0] to u_memory_port.mem_req_data[187]
   hold/func/FF     +7.625 ps   mem_rsp_data[462] to u_memory_port.rp_rsp_data[462]
   hold/shift/FF    +7.547 ps   the same path
   output_hold/shift/FF  +2.822 ps   axi_rdata[2]

Both of P15's failures are gone.

A first whole sign-off run of P16 (``signoff run signoff/cla.toml -j 14 --record``, alone) was started at 00:20 on
2026-12-25. At 01:07, 2,775 s in, 23 groups had passed, among them slack (45 of 45), electrical, ir, drc and lvs.
Clocks, sdc, constrained, exceptions, routing, goals and record had not ended when the session closed, which stopped
the run. A stopped run has no verdict.

P16's recorded sign-off run
---------------------------

The same build folder, kept on this host, was judged again the next session (``signoff run signoff/cla.toml -j 7
--record --out build/signoff/cla``, 01:36 to 03:10 on 2026-12-25, beside the two ECO builds at 4 threads each)::

   PASS  lock, rebuilt, size, structure, design, bench (12 runs), coverage, equiv, crossings, placement, lvs,
         gatesim, rtl, mutants, grid, drc, power, parasitics, electrical, slack (45 of 45), corners, ir,
         exceptions, clocks, constrained, sdc, macros, routing, goals
   N/A   frozen, antenna, levels, faults; record: "23 figures were written to runs/signoff.csv, not compared"
   SIGNOFF PASS cla: 29 passed; not applicable: frozen, antenna, levels, faults, record
   setup/func/SS          +11.632 ps  u_memory_port.read_pointer[0] to u_memory_port.mem_req_data[187]
   hold/func/FF            +7.625 ps  mem_rsp_data[462] to u_memory_port.rp_rsp_data[462]
   hold/shift/FF           +7.547 ps  the same path
   output_hold/shift/FF    +2.822 ps  axi_rdata[2]
   removal/shift/FF       +21.416 ps  axi_aresetn to u_axi_reset_sync.u_first_stage/RESETN
   port_skew/func/SS/clk  37.367 ps (at most 50), mean 300.9 ps; 0 of 2,232 port registers over
   drop/VDD 2.8639 % (20.0 mV at clkbuf_4_13_0_clk_root); drop/VSS 2.6456 % (18.5 mV at clk_sram_buffer_11)
   slew/func/SS 303.4 ps (at most 320); power 134.17 mW (macros 98.93 mW); wire 1,316,972 um, 1,042,247 vias
   routing: 0 opens of 89,936 signal nets, 0 shorts, 0 violations; drc: 0 violations, 68,196 stock markers
   coverage 99.8 % of lines, 99.3 % of branches; mutants 30 of 30 and 20 of 20

The last group, routing, ended at 5,629 s. The run wrote its figures to ``runs/signoff.csv``, and commit c5fd4c8
commits them. Every figure but those of the two mended groups is equal to P15's: P16 differs from P15 only in the
39 cells of the second repair round. P16 is the signed-off base of the mended RTL.
