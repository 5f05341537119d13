ECOs on run P11's base
======================

Both ECOs were patched into run P11's final database, the base that passes the sign-off command, in the clean clone
that built it (``make -f eco/Makefile.inc ecoN-phys ecoN-gds ecoN-equiv ecoN-equiv-bad ecoN-scan-flush
ECO_THREADS=4 ECO_ROUTE_LOCK=...``, flow of commit b43f648). Each routed patch is repaired in two rounds, each on
its own extraction and followed by a held route of what it changed (``eco/eco_repair.tcl``, ``eco/Makefile.inc``).

ECO 1, borrowing rule
---------------------

::

   patch                    305 cells added, 344 base cells removed, 0 moved; 640 nets to route
   held route               682 nets in 3 rounds, 2 router violations left (2,382 s, 8.5 GB peak)
   repair 1, before         setup -74.9 ps, TNS -598.2 ps, hold +2.2 ps, 39 slew violations (session)
   repair 1, after          6 slew buffers (ECO cells driving 21 to 25 um), setup +10.2 ps after 38 Vt swaps of
                            start cells, hold +8.0 ps; 40 cells added by the repair, 76 nets changed
   repair 1 route           166 nets in 2 rounds, 0 violations (1,754 s, 10.0 GB peak)
   repair 2, before         setup +10.3 ps, hold +6.9 ps, 0 slew violations
   repair 2, after          1 hold buffer, hold +8.0 ps; 2 nets routed, 0 violations
   cells                    eco_cells 346 of 400 (added 346, moved 0, removed 344, Vt swaps 38)
   finish                   0 nets without a wire

The project's timing script on the routed ECO 1 (``eco/eco_timing.tcl``, extracted wires, SDC after the SPEF) reads
setup +10.3 ps and hold +8.0 ps, with no negative slack, where it read -117.4 ps on P8's base without the repair. The
own equivalence check of the ECO netlist against the resynthesized patched RTL passes ("Networks are equivalent"), and
the same check on a wrong patch fails as it must. The scan flush passes. Its whole sign-off run (``signoff run signoff/cla_eco1.toml -j 6 --record``, 5,119 s, beside ECO 2's route and
sign-off) printed **SIGNOFF FAIL** with 27 checks passed, on three classes::

   fail shorts (lvs, routing): _017217_ to net20415 on M2 at 99.720 124.821 um, _017170_ to net4223 on M2 at
        155.421 125.469 um
   fail port_skew/func/SS/clk: 0.050412 ns (at most 0.05), u_repack_engine.page[0]$_DFF_P_/CLK at 0.3497,
        mean 0.2993; 1 of 2231 port registers over
   PASS slack (setup +10.3 ps at SS, hold +6.2 ps), electrical, equiv, rtl, gatesim, frozen, drc, ir, goals
        (eco_cells 346), faults

The two shorts are the two router violations that the patch's held route left after its third round. The later
routes of the repair drew only the nets that the repair changed or unwired, so nothing routed them again, and the
flow went on. The port register ``u_repack_engine.page[0]`` is clocked 8.9 ps later than on the base (340.8 ps). Its clock net
is ``u_repack_engine.record_clk_split_20``, behind a record gate of the repack engine, which the borrowing rule's cone
touches. It is not the clock net ``clk_local_130`` that the first held route routed again as a net in the way, so
the cause of the later arrival is not traced yet. The held route must end with no violation or stop the ECO, and the
port-register spread must be checked in the repair. Neither fix is made yet. The figures are recorded in ``runs/signoff.csv`` under ``cla_eco1``.

ECO 2, early release
--------------------

::

   patch                    69 patch cells and 7 repair buffers added, 38 base cells removed, 0 moved; 185 nets
   held route               190 nets in 2 rounds, 0 violations (1,786 s, 10.4 GB peak)
   repair 1, before         setup -76.3 ps, TNS -2,054.8 ps, hold +6.3 ps, 0 slew violations (session)
   repair 1, after          setup +10.0 ps after 100 Vt swaps of start cells, hold +8.0 ps (4 hold buffers);
                            eco_cells 80, 13 nets changed
   repair 1 route           270 nets in 1 round, 0 violations (1,733 s, 21.7 GB peak)
   repair 2                 setup -9.4 ps, TNS -36.1 ps, hold +8.0 ps before (the routed first round took back
                            about 19 ps); +7.7 ps after 31 more Vt swaps, short of the 10 ps margin; no net changed

The second round's repair changed no net, so its route was skipped, and the finish stage stopped on 95 nets without a
wire. The incremental global route of the repair takes the wires of nets on Vt-swapped cells, and the held route
draws every net without a wire, which is why the first round routed more nets than it changed (as on P10: 293 nets for
13). The repair now counts the nets without a wire and routes whenever there is one (commit 2ef2a90). ECO 2's second
route ran again by hand from the same database (it was killed once by the kernel for memory beside ECO 1's sign-off
run): 95 nets in 1 round, 0 violations (856 s, 13.9 GB peak), then the finish stage (0 nets without a wire), GDS,
timing, equivalence and scan flush.

::

   cells                    eco_cells 80 of 400 (added 80, moved 0, removed 38, Vt swaps 131)
   routed timing            setup +6.6 ps, hold +8.0 ps, no negative slack (eco/eco_timing.tcl)
   equivalence              own check passes; fails on a wrong patch as it must
   scan flush               passes

The second round's session estimate (+7.7 ps) fell to +6.6 ps once routed, inside the 10 ps margin, and P10's ECO 2
read -10.8 ps with one round. ECO 2's whole sign-off run (``signoff run signoff/cla_eco2.toml -j 7 --record``, 4,686 s, beside ECO 1's
sign-off) printed **SIGNOFF PASS**::

   figures: setup_slack_ns=0.006616 hold_slack_ns=0.006468 power_mw=135.37 wire_length_um=1.3424e+06 eco_cells=80
   SIGNOFF PASS cla_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures are recorded in ``runs/signoff.csv`` under ``cla_eco2``. No view of ECO 2 is built or listed under
[[rebuilt]] yet.
