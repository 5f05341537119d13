Release 1.0 record
==================

**Incomplete.** cla and cla_eco1 pass with ``--release``; ECO 2's release run has not yet run to its end, so release 1.0 is not declared.
The release build's folder was lost with its machine before that run could be made again. The next session's host did
not rebuild run P12's layout (see "Rebuild for ECO 2's release run" below), so ECO 2's release run has not been made. The candidate is commit
a72bde5. It holds every figure that the release build recorded, and it differs from 64a6d72, at which ``make signoff``
ran, only in ``runs/signoff.csv`` and in files under ``runs/``, ``doc/`` and ``README.md``. The record comes from a
clean clone of the repository with an empty build folder. That clone built the base and both functional ECOs with
``make signoff``, and then ran the sign-off command with ``--release`` on the configurations listed below (signoff
1.6d, ASAP7, 15 cores, 47 GB).

Checkout and build
------------------

- A clean clone of commit 5e1f7d7 (``/work/rel``), with its build folder a link to an empty folder under
  ``/var/cache``, built the base through the global route with ``THREADS=8``. Setup was -5.0 ps and hold -17.9 ps
  there, as in runs P8 to P12.
- The clone was brought forward to 15db3c8 and then to 64a6d72 with ``git pull --ff-only``. Between 5e1f7d7 and
  64a6d72, only ``Makefile``, ``eco/Makefile.inc`` and files under ``doc/``, ``runs/``, ``views/``, ``README.md`` and
  ``signoff/pending`` differ. No stage of the base flow reads any of them, so make kept the finished base stages.
- ``make -j 3 signoff SIGNOFF_JOBS=7`` ran once at 15db3c8. It routed the base in detail (0 violations, 2,790 s,
  39.9 GB peak) and ran the routed-database repair with its held routes (704 nets, then 57). It built the GDS and views
  and started the sign-off and the own checks.
  - That run found a fault in the ECO make rules. Under ``make -j`` the ECO's sub-makes ran their targets side by
    side, so the ECO's GDS was started before its DEF was written and its repair before its route had ended.
  - Commit 64a6d72 makes those sub-makes run one target after the other (``-j 1``).
  - The session's end then stopped the run during ECO 1's route. The stopped run's partial ECO 1 folder and sign-off
    folder were deleted.
- ``make -k -j 3 signoff SIGNOFF_JOBS=7 THREADS=8`` at 64a6d72, 15:09 to 19:03 on 2026-12-23, and ECO 2's recorded
  sign-off again from 19:10 to 20:41 (below).
  - make found the base and its views up to date ("Nothing to be done for 'views'").
  - The recorded base sign-off, the own checks and the two ECO builds ran side by side, and then the ECOs' recorded
    sign-offs. ECO 2's recorded run was stopped by the kernel's out-of-memory killer at 2,518 s (its process at
    15.1 GB), beside the end of ECO 1's recorded run. make ended with status 2: clock figures and ECO 2's sign-off.
    ECO 2's sign-off was run again by hand with the make recipe's command (``signoff run signoff/cla_eco2.toml -j 7
    --record --out build/signoff/cla_eco2``) on the same build, beside ECO 1's release run. The ECOs' detailed routes had taken the lock in turn.
  - ``-k`` is there because an own check fails (see below). make exits with status 2 on it, after running every
    other part.

The release build reproduces run P12's layout exactly. The base's ``6_final.def`` and netlist ``views/cla.v`` have the same
SHA-256 sums as P12's, and so do ECO 1's and ECO 2's ``6_final.def`` and ``views/cla.v``. The SPEF files differ from
P12's only in their ``*DATE`` line, which was checked on the base's slow-corner SPEF. The GDS files differ in their
checksums too, and were not compared beyond that.

The recorded figures of ``cla`` are equal to those of run P12. One figure of ``cla_eco1`` is not: bench_repacks is 167
where P12's ECO 1 sign-off recorded 180. The ECO's sign-off runs the bench from the ECO's source copy
(``build/eco1/src``), which ``make eco1`` takes from the committed HEAD. P12's ECO runs started from the ECO stages
after that copy (``make -f eco/Makefile.inc eco1-phys ...``) and kept the copy of P11's ECO build. That copy's bench
predates commit 93fc103, which checks the counter reads against the acceptance cycles of their requests, and the
random run draws differently with it. So P12's ECO sign-offs judged their ECOs with the older bench. The release
build's ECO sign-offs run the committed bench, and commit 414b757 records its figures. ECO 2's bench_repacks is 142 where 165 was recorded, for the same reason (commit a72bde5).

``make signoff``
----------------

::

   part                 result                                                                         time
   base build           resumed: nothing to be done; power sources equal to signoff/cla_power_sources.toml
   base sign-off        SIGNOFF PASS cla: 29 passed (signoff run signoff/cla.toml -j 7 --record)      4,868 s
                        setup +9.107 ps at SS, hold +8.033 ps at FF, slew 297.1 ps (0 over 320),
                        port skew 44.9 ps (0 of 2,231 over 50), IR 2.6854% and 2.683%, 135.34 mW,
                        wire 1,341,410 um
   own checks           xcheck PASS (400 cycles) and its bad input FAIL; floorplan PASS and its bad
                        input FAIL (7 failed); Vt mix PASS and its bad input FAIL (SLVT 45.3%);
                        scan flush PASS and its bad netlist FAIL (36 mismatches); clock figures FAIL:
                        clk insertion 368.4 ps (limit 350), skew 92.3 ps (limit 80), each bad input
                        failing as it must (5 over, then the port spread alone)
   ECO 1 build          337 cells added, 0 moved (patch 305, repairs 32); own equivalence "Networks are equivalent", a wrong patch
                        "NOT EQUIVALENT"; scan flush PASS; own timing setup +10.1 ps, hold +8.0 ps
   ECO 1 sign-off       SIGNOFF PASS cla_eco1: 31 passed (-j 7 --record)                       5,509 s
                        setup +10.219 ps, hold +8.033 ps, eco_cells 337, port skew 47.55 ps,
                        bench_repacks 167
   ECO 2 build          77 cells added, 0 moved; own equivalence passes and fails on a wrong patch; scan flush PASS;
                        own timing setup +6.3 ps, hold +8.0 ps
   ECO 2 sign-off       first run stopped by the out-of-memory killer at 2,518 s (see above)
                        again: SIGNOFF PASS cla_eco2: 31 passed (-j 7 --record)                5,408 s
                        setup +6.267 ps, hold +8.024 ps, eco_cells 77, port skew 44.83 ps,
                        bench_repacks 142

Release runs
------------

Each ran from the release clone, in a folder of its own (``--out build/signoff_release/NAME``), with ``-j 7`` unless
the table says otherwise.

::

   configuration   command                                                  verdict                               time
   cla             signoff run signoff/cla.toml --release                   SIGNOFF PASS cla: 30 passed           4,920 s
   cla_eco1        signoff run signoff/cla_eco1.toml --release              try 1 stopped by the OOM killer   4,750 s
                                                                            try 2, alone, -j 14: SIGNOFF PASS
                                                                            cla_eco1: 32 passed (record 26 of 26)
                                                                            5,990 s, peak 20.0 GB
   cla_eco2        signoff run signoff/cla_eco2.toml --release              try 1 stopped by the OOM killer      672 s
                                                                            not run again: the build was lost
                                                                            with its machine (see below)

The release bars add the record check. On cla's release run it compared the run's figures with ``runs/signoff.csv``,
and 25 of 25 items passed.

Memory limits how many sign-off runs can go side by side here. A run peaked at 15 to 20 GB, and the machine has
47 GB with no swap. Every release run after cla's first try was started with ``choom -n 1000``, so that the
out-of-memory killer took it before any build or recorded run. ECO 1's second try was the exception, since it ran alone.
- cla's first try started at 15:50, beside the recorded base run and ECO 1's route. It was stopped after 692 s, with
  43 GB in use. It was started again at 16:30, after the recorded base run, and passed.
- ECO 1's first try ran from 19:03, beside ECO 2's recorded run. It was stopped at 4,750 s, in its last checks, after
  26 groups had passed; its peak was 19.8 GB. A stopped run is no pass.
- ECO 2's first try started at 20:23, beside ECO 2's recorded run. It was stopped after 672 s, once its mutants had
  passed; its peak was 20.1 GB.
- ECO 1's second try started at 20:41, alone on the machine.

The scripts that started the release runs are not committed; each is one ``signoff run ... --release`` command, as in
the table above.

Rebuild for ECO 2's release run
-------------------------------

In the session of 2026-12-23 to 24 the build folder of the release clone was gone, with the machine. ECO 2's release
run must judge the recorded ECO 2 database. So a new clean clone (commit f8f3d6c, empty build folder) was to rebuild
the base and ECO 2 and then make only that run. This host (AMD EPYC, 15 cores, 47 GB) built another layout (run record
"Run P13: the base rebuilt on another host"):

- Its routed database reads run P8's figures, not P11's and P12's, from the same stage files. Its held route then left
  1 router violation and stopped. Commit 0622654 adds a closing round to the held route, which cleared it.
- P13's netlist has SHA-256 ``5e5a31fd...``, not the release build's ``d0bf1704...``. Its Liberty and SDC views
  differ from the committed ones.
- ECO 2's release run was therefore not made. A run on P13 would judge a layout that the record does not name, and its
  record check compares with P12's figures.

Release 1.0 stays undeclared. It can be declared in either of two ways:

- On a host that rebuilds P12 (the host type of P10 to P12 and of the release build), or with a build folder that
  still holds the release build: ``make base-build``, ``make eco2`` and ``make -f flow/Makefile.inc views-eco2``
  (about 4 hours), check the netlist sums against the table below, then
  ``signoff run signoff/cla_eco2.toml --release -j 14`` alone (about 100 minutes).
- As a new closure on P13, with new recorded runs and views.

Build products
--------------

``make views-record`` in the release clone. The GDS and SPEF files carry the date of their writing, so their sums
change from build to build; the netlists do not. The LEF, Liberty and SDC views are committed in ``views/``,
``views/eco1`` and ``views/eco2``, and the recorded runs and cla's release run passed their rebuilt check on them (6 of 6), as did ECO 1's stopped first
release try.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``build/flow/6_final.gds``
     - 217708844
     - ``b99adfda490d8b1ee81ab5c06182d7d8558498618aebcc5e173ec03292086914``
   * - ``build/flow/views/cla.v``
     - 12161754
     - ``d0bf1704dc589fa5805500d365fa17336c04554af67f2baba43c287fe91c0b26``
   * - ``build/flow/views/cla_physical.v``
     - 91139508
     - ``0391da416ccbe336633c84e9507d0ced350e414da9fe19aa1ed2fea07d22b0a9``
   * - ``build/flow/views/cla_slow.spef``
     - 198224693
     - ``d95d55f886e373aae8ac208f879d7120b2a76ffe0bf729b92c9cae4c363254e2``
   * - ``build/flow/views/cla_typical.spef``
     - 198224693
     - ``6a70339dcae05b0bb7d03136da85e8157606417a0cc41fb07536552393e3f07b``
   * - ``build/flow/views/cla_fast.spef``
     - 198224693
     - ``6bc36d59dd3afb6bd62907a774cdfbe7ba8ce639b2d8bd651085cd16b804256c``
   * - ``build/eco1/6_final.gds``
     - 218580712
     - ``8dd1da157a0ddd0517063b0df7c94f33f9b831a582df7caab0748aeb3ef2ebd0``
   * - ``build/eco1/views/cla.v``
     - 12165947
     - ``34485e90ec6c0f1dca208fad8388b997475b8c7e594ba03172ed2dc229bd774f``
   * - ``build/eco1/views/cla_physical.v``
     - 91134407
     - ``ae0bd0c3e22c4275f444062334767ac8f88542b5ef5a2c14b9cd4eeb4edd6a3b``
   * - ``build/eco1/views/cla_slow.spef``
     - 199668006
     - ``76b08ac0fbb60edf10b2ff99cdb20470639f7be4bc102027ae2ddc8e90cd3bec``
   * - ``build/eco1/views/cla_typical.spef``
     - 199668006
     - ``76b08ac0fbb60edf10b2ff99cdb20470639f7be4bc102027ae2ddc8e90cd3bec``
   * - ``build/eco1/views/cla_fast.spef``
     - 199668006
     - ``339a62cbf7d1239b57d5855ca2f4ad75fdc0bae8ec4e8f9889976bd9b88447bf``
   * - ``build/eco2/6_final.gds``
     - 218156088
     - ``1cb8107f948530ddb2f67b5824ea5327aae3255064240140210bec21007b5ea8``
   * - ``build/eco2/views/cla.v``
     - 12167120
     - ``21973dd51f3c09dbb27cd4d47586e2f5df2d4997f043ac4c8c5c12183566c4da``
   * - ``build/eco2/views/cla_physical.v``
     - 91139604
     - ``4f219e580ab5ae1dbd645b0f26721eb24f82021a1d40450569e7246501aa50c1``
   * - ``build/eco2/views/cla_slow.spef``
     - 198926241
     - ``a67d7cf7951cbe32c09ba5fbf6f10a04b8b38d69f9310a83044f9635885a4c95``
   * - ``build/eco2/views/cla_typical.spef``
     - 198926241
     - ``465cd5fed49604de78926b2b775cd5515982990973c6cc6741f0f4ca4a49ff57``
   * - ``build/eco2/views/cla_fast.spef``
     - 198926241
     - ``6884b6b93e97cfee97f0c8ed8d3f1f02bd6b58775aad331574ce79de00a99c40``

What the release does not close
-------------------------------

- The clock tree's insertion delay and skew of ``clk`` (the own clock figures): 368.4 ps against 350 and 92.3 ps
  against 80, with the late derate. They are listed in ``signoff/pending`` with three attempts (``runs/p7_closure.rst``).
  The sign-off command's own clock checks (port skew, slew) pass.
- The cell count is 71,894 synthesized cells against an estimate of about 50,000. TRACKER_DEPTH 8 is the smallest
  depth (``runs/p2_clean_pass.rst``).
