ECOs on run P8's base
=====================

Both functional ECOs were patched into run P8's final database (``build/flow/6_final.odb`` of the clean clone at
commit d7ccacf) and routed with every other wire held (commit a290b1b), because P8 is the best routed base and the base
is not signed off. They must be run again on the base that closes.

Patch and route
---------------

=====================================  ==========================  ==========================
figure                                 ECO 1 (borrowing rule)      ECO 2 (early release)
=====================================  ==========================  ==========================
cells added (goal ``eco_cells``)       305 (P6's base: 316)        76 (69 patch, 7 repair)
base cells removed, moved              344, 0                      38, 0
nets routed, rounds                    677, 3 rounds               190, 2 rounds
router violations left                 0                           0
route, last round                      1,031 s, 9.1 GB             830 s, 9.3 GB
own equivalence check                  not run on P8's base        equivalent
=====================================  ==========================  ==========================

In ECO 2's first round 5 violations were left against 5 held nets, which lost their wires and joined the second round.
ECO 1 left 55 violations after its first round (38 held nets released) and 4 after its second (1 more); the whole
route stage took 3,325 s at 9.8 GB.
On ECO 1 on P6's base the same script routed 694 nets in two rounds with 0 violations, where the window method of the
run record on P6 had kept 300 to 430.

Timing
------

The ECOs' timing does not close. ``eco/eco_timing.tcl`` reads the routed ECO 2 database at -76.4 ps setup (TNS
-2.83 ns) and +1.2 ps hold at SS and FF, with ``u_memory_port.ret_data[392]`` the worst endpoint. The routed ECO 1 reads -117.4 ps (TNS -2.19 ns) and
-2.4 ps hold in the same script. The same script
reads P8's base at -32.6 ps (TNS -1.29 ns) and +2.6 ps, where the sign-off command read -10.7 ps, so the script is
about 22 ps more pessimistic than sign-off and ECO 2 costs about 44 ps at its own endpoints. The patch's timing repair
works on global-route estimates and added 7 cells; it does not yet repair the new cones to the base's sizes. This is
the open item of the ECOs.

Sign-off
--------

``signoff run signoff/cla_eco2.toml`` was started after ECO 2's route and stopped again after its first checks, to keep
memory for the base after an out-of-memory kill; ECO 1's route was still in its rounds. Neither ECO has a sign-off run
on P8's base. The held-wire route failed the sign-off DRC on the base (run P8b in the P8 record), so the ECO layouts
need that check before they are trusted. ECO 2's scan flush passed, and its own equivalence check passed and failed on
the wrong patch.
