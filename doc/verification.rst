Sharjah-CLA verification
========================

The block is verified at its ports by one self-checking testbench, ``cla_tb``, written from the Sharjah-CLA
specification and the Sharjah-CLA interface specification without reference to the RTL. It instantiates ``cla`` with its
default parameters as ``dut``, models the compressor, the decompressor, the memory controller and the software, and
checks every return against a scoreboard of the lines written so far. It never looks inside the design.

Testbench
---------

==============================  =====================  ===============================================================
file                            module                 role
==============================  =====================  ===============================================================
``tb/cla_tb.sv``                ``cla_tb``             clock from ``+period_ns``, both resets, ``test_mode``, the
                                                       design, run selection, ``axi_aclk`` check, watchdog and verdict
``tb/cla_tb_stimulus.sv``       ``cla_tb_stimulus``    compressor driver (queued requests, random valid gaps, read tags)
                                                       and decompressor sink (random or steady ``dcp_ready``)
``tb/cla_tb_scoreboard.sv``     ``cla_tb_scoreboard``  youngest accepted write of every line, outstanding reads by tag,
                                                       stream and reset checks on the west edge
``tb/cla_tb_memory.sv``         ``cla_tb_memory``      memory controller: 64-byte bins in an associative array, masked
                                                       writes, reads answered out of order, memory-side checks
``tb/cla_tb_axi.sv``            ``cla_tb_axi``         AXI4-Lite master on ``axi_aclk`` and the AXI-side checks
``tb/cla_tb_software.sv``       ``cla_tb_software``    page records and bins, register access, region queue service,
                                                       layout model
``tb/cla_tb_traffic.sv``        ``cla_tb_traffic``     runs ``workload`` and ``random``, latency probe
``tb/cla_tb_resets.sv``         ``cla_tb_resets``      runs ``reset_core`` and ``reset_axi``
``tb/cla_tb_repack.sv``         ``cla_tb_repack``      runs ``repack``, ``miss`` and ``fill``
``tb/cla_tb_directed.sv``       ``cla_tb_directed``    runs ``review`` and ``axi``
``tb/cla_tb_corners.sv``        ``cla_tb_corners``     runs ``corners``
==============================  =====================  ===============================================================

Pages are set up the way software would do it. Each page gets a 64-bin region of its own and a record at bin address
``META_BASE + page number`` (``META_BASE`` is 0x3_0000_0000), laid out as the Metadata records section of the
specification gives it. A page is either fresh (every class 0, every pair shared), random (chosen classes, a share of
pairs split, shared pairs always within the fit rule), or built with a given number of split pairs whose classes never
fit again, which makes a repack long and predictable. Each line gets random data in granules 0 to ``class-1`` at its
offset in its bin, and the unused granules of every bin hold garbage, so a return that leaks a neighbour's granules is
caught. A page can be set up with no spare bin, so that its next split relocates it, or with its base 40 bins into an
odd region, so that its bin addresses carry out of bit 6 and its bins run into the next region. Region numbers are
spread over the whole range below the records by a one-to-one hash, so every bit of a bin address and of a released
region is used. Free regions are pushed through ``FREE_PUSH``, and in the random runs a software loop keeps that queue
stocked and recycles what ``RELEASED_POP`` gives.

The memory model takes a read's data when the read is accepted, so requests to one bin address keep their order, and
answers in random order after a random latency. ``mem_req_ready``, ``dcp_ready`` and the gaps between compressor
requests are random with a percentage that each run sets.

Layout model
~~~~~~~~~~~~

The bench keeps its own copy of every page's layout (bin base, capacity, split vector and class vector) and applies
each write of a legal class when the compressor hands it over. The block commits writes in that order, so the copy
always holds the layout that the next request will meet. A write that overflows its pair gives the page its new layout
at once: a pair is split exactly where ``pair_fits`` fails, and when the new count passes the capacity the page moves
to the next free region in push order, with capacity 64, and its old region (base / 64) joins the expected
released-region queue. A relocation that finds no region pushed yet waits for the next push, which settles its base.

From this copy the bench predicts and checks, at the memory port:

- every host write: its bin address, its byte mask and the line's bytes under it, and that writes to one line arrive
  in order (writes to different lines may arrive in any order);
- every repack: its reads of old bins 0 to ``count-1`` at the old base, and its new bins in order at the new base,
  each with the granules of its lines as they stood after the overflowing write;
- the bin address of every host read and reissued read, found by its tag;
- every region that ``RELEASED_POP`` returns, which must be the oldest released region not yet popped.

A write that matches no prediction, and a prediction that has not reached memory when the run ends, are errors. A core
reset clears the copy and the queues, and the runs that reset the core read the layouts back from the records in memory.

Checks
------

===========================================  ==================================================================
check                                        rule
===========================================  ==================================================================
read data                                    a read's expectation (class, and granules ``0..class-1``, zero
                                             above) is fixed when the read is accepted and compared at its
                                             return, found by tag
returns                                      every read returns exactly once, and no return comes without an
                                             outstanding read of that tag
class errors                                 a write of class 9 to 15 changes nothing, and is counted in
                                             ``CLASS_ERRORS`` and ``IRQ_STATUS.class_error``
streams                                      a valid, once high, holds with its payload until the transfer
                                             (``dcp_*``, ``mem_req_*``, ``axi_b*``, ``axi_r*``)
memory writes                                a partial mask covers exactly one line's granules at its offset,
                                             a full mask is a whole bin, and every write and read lies inside a
                                             region given to a page or pushed as free
records                                      a written-back record has the specified layout: count is 32 plus
                                             the split pairs, no reserved code, shared pairs fit, zero above bit
                                             383, base inside a known region
latency                                      without contention a hit reaches ``mem_req_valid`` in cycle 5, a
                                             response reaches ``dcp_valid`` in cycle 2, a class 0 read returns
                                             in cycle 6, and the write request carries the line at the bin and
                                             offset that the layout gives
resets                                       no transfer is accepted on any port while its domain is in reset,
                                             ``dcp_valid`` and ``mem_req_valid`` are low in core reset, and no
                                             request is accepted within 256 cycles of a core reset or while a
                                             response to a read from before it is outstanding
AXI outputs at power-up                      the three AXI readies, ``axi_bvalid``, ``axi_rvalid`` and
                                             ``axi_irq`` are low at every falling clk edge and every
                                             ``axi_aclk`` edge from the first clk edge that sees both resets
                                             asserted to the second ``axi_aclk`` edge after their release,
                                             even with a response waiting and an interrupt raised before
released regions                             a ``RELEASED_POP`` read that an AXI reset drops before its R
                                             handshake leaves the region queued for the next pop
tracker depth                                a page under repack parks at least ``TRACKER_DEPTH`` (8) of its
                                             reads. The parked reads are those that never reach the memory
                                             port as host reads
counters                                     a read of ``WRITES``, ``READS`` or ``CLASS_ERRORS`` holds every
                                             request accepted before the first clk edge that sees its address
                                             valid and none accepted at or after the edge where its data is
                                             first seen, by the scoreboard's acceptance cycles, and is exact when
                                             no request is accepted between the two (see Not covered).
                                             ``REPACKS`` and ``RELOCATIONS`` equal the layout model's counts and
                                             ``MISSES`` the metadata fills seen at the memory side, at the end of
                                             every run but ``reset_core`` and case by case in directed cases
layout                                       memory-side writes, repack reads and bins, read addresses and
                                             released regions as the layout model predicts them (see above)
clocks                                       ``axi_aclk`` is low while both resets are asserted (from the third
                                             edge of power-up), changes at every clk edge otherwise, through
                                             either reset alone, and is clk itself in ``test_mode``
victim choice                                a fill takes an invalid way while the set has one, so four pages
                                             come into an empty set in any order of accesses with one fetch of
                                             each record and no write-back, and a miss never evicts either of
                                             its set's two most recently used pages, which tree-PLRU never
                                             chooses whatever way each page holds (every set)
throughput                                   every run of 16 writes in the workload's steady state takes exactly
                                             17 cycles at the west edge, 64 writes in order to a fresh page
                                             are accepted in 64 cycles and reach memory in 64 successive cycles,
                                             and 81 reads of a resident page with one class 0 read among them
                                             are accepted in 81 cycles
AXI in core reset                            a transfer whose handshake meets a core reset, or that is past its
                                             handshake when the reset starts, completes with SLVERR
watchdog                                     no transfer on any port for 6,000 cycles while work is pending, or
                                             400,000 cycles in all, ends the run with a failure
===========================================  ==================================================================

A failure prints ``ERROR`` with the cycle, the request (page, line, tag, the cycle it was accepted) and the expected and
seen values, and the run ends with ``BENCH FAIL``. A passing run ends with ``BENCH PASS``.

Runs
----

Every run is one plusargs entry of the bench, and ``+period_ns=N`` is added to each.

===================================================  ==========================================================
plusargs                                             what it does
===================================================  ==========================================================
``+test=workload``                                   Eight resident pages, memory and decompressor always ready.
                                                     96 runs of 16 writes, one page after another, then reads of
                                                     every line and a stream of writes to 48 absent pages whose
                                                     victims are dirty. Prints the latency probe, the steady
                                                     throughput over runs 8 to 88 and the miss-stream rate. This
                                                     run gives the activity for power.
``+test=random +seed=1``, ``+test=random +seed=2``   Twelve pages, six in one set, a third with no spare bin.
                                                     Four phases of 1,000 requests with different
                                                     ``mem_req_ready``, ``dcp_ready``, gap and latency settings:
                                                     half reads, some class errors, writes that fit and writes of
                                                     any class. The software loop reads one event counter in
                                                     every round. Every line is read at the end and the
                                                     counters are compared.
``+test=random +seed=3``                             With ``+pages=3 +hot_lines=6 +requests=800``: three pages
                                                     and six hot lines, so that repacks, parked reads and a full
                                                     tracker are frequent.
``+test=reset_core``                                 Core reset alone with a repack, a fill and host reads in
                                                     flight. Responses are held across the reset and returned
                                                     some 400 cycles after it. An AXI write is attempted during
                                                     the reset and a compressor request is presented through its
                                                     end.
                                                     Registers read back at their reset values, software sets the
                                                     configuration again, and traffic and a repack follow. A second
                                                     core reset hits a long repack in its write phase. A third
                                                     comes while returns wait inside the block (``dcp_ready``
                                                     low) and an AXI read waits for its handshake, and a fourth
                                                     while an AXI write is past its handshake. Both AXI transfers
                                                     must end with SLVERR, and no return may come out afterwards.
``+test=reset_axi``                                  AXI reset alone twice in mid-traffic, once during a register
                                                     read and once during a write. An AXI write starts in the
                                                     first cycle after each reset ends and must be taken two to
                                                     four axi_clk periods after it. Configuration and queues
                                                     read back unchanged and core traffic keeps flowing.
``+test=repack``                                     Overflow with a read and a write to the same line in the next
                                                     cycles and more reads than the tracker holds, a long repack
                                                     with reads parked early and late, relocation with an empty
                                                     free-region queue filled later, and relocation with a full
                                                     released-region queue under random ``mem_req_ready``. Then
                                                     eight late reads of different lines reissued while memory
                                                     takes one request in three, overflows behind reads held up
                                                     by a stalled memory side, pages whose base is not aligned
                                                     to their region (writes, a repack in place, a relocation,
                                                     carries past bits 16 and 25), 64 repacks that each park
                                                     five reads one a cycle as the new bins go out, so that a
                                                     read meets its bin's announcement at every tracker
                                                     position, and 32 relocations with a ``FREE_PUSH`` and a
                                                     ``RELEASED_POP`` swept one cycle at a time across the
                                                     relocation's take of a region and its release.
``+test=miss``                                       Victim choice in every set while it is still empty: four
                                                     fills without a write-back, then twelve rounds of two writes
                                                     in the set, a write in the set before and a miss, one round
                                                     for every ordered pair of ways. Then a miss with a dirty
                                                     victim, misses to one set during a long repack of a page in
                                                     it, two requests to one absent page back to back, and a miss
                                                     followed by writes to every page of its set, then eviction
                                                     of all of them and a check of their written-back records.
``+test=fill``                                       Four pages come into each of 64 empty sets, with one to three
                                                     reads of the pages already there between their first
                                                     accesses. Only reads are sent, so an eviction shows as a
                                                     second fetch of a page's record. Sign-off's mutant runs
                                                     start from all ones, and there this run catches a miss
                                                     handler whose copy of the excluded way never loads.
``+test=review``                                     The directed cases of the design review and the protocol
                                                     models' counterexamples (see below), and the latency probe.
``+test=axi``                                        Every register, byte strobes, unmapped addresses, writes to
                                                     read-only registers, a write and a read in one cycle,
                                                     ``CONTROL.enable``, the region queues, class errors, interrupt
                                                     enables and clears, the event counters (also read while
                                                     requests and class errors stream in), and
                                                     ``axi_aclk`` in ``test_mode``.
``+test=corners``                                    Both resets asserted together for 40 cycles while a write
                                                     or read response waits untaken and ``axi_irq`` is high,
                                                     then released together, ``rst_n`` first or
                                                     ``axi_aresetn`` first. 81 reads of a resident page one a
                                                     cycle at memory latency 8, the 41st of a class 0 line. A
                                                     ``RELEASED_POP`` read dropped by an AXI reset of 2 to 5
                                                     cycles before its R handshake, once for each length. 16
                                                     reads of a page under a long repack (20 split pairs,
                                                     latency 20 to 80, ``mem_req_ready`` 30%), with a read of
                                                     another page after the first and every third.
===================================================  ==========================================================

Review cases
------------

===========  ================  ===========================================================================================
case         run               bench case
===========  ================  ===========================================================================================
DR-1         ``review``        write page A line 2, one request to page B, write A line 3, then read both; four variants,
                               two of which overflow only when the first write is seen (repack count checked)
DR-2         ``repack``        overflowing write, then a read and a write to the same line in the next cycles
DR-3         ``review``        zero a fresh page, then write one nonzero line (no repack, no full-bin write)
DR-4         ``repack``,       read of the page's first line after its new bin went out in a long repack (reissue
             ``review``        counted)
DR-5         ``workload``      ``lines_per_kcycle`` on resident pages and ``miss_lines_per_kcycle``
DR-6         ``reset_core``    core reset with a fill and reads in flight, responses returned after it and dropped
DR-7         ``reset_axi``     AXI reset alone in mid-traffic, register read-back
DR-8         ``reset_core``,   each reset alone, with an access in the first cycle after it ends
             ``reset_axi``
DR-10        ``miss``          misses to the set of a page under a long repack; that page's record is neither written
                               back nor fetched while its reads are parked
R2-1         ``review``        a write whose pair overflows while eight reads of its odd buddy are parked (early: none
                               reissued; late: all eight reissued), and a write to that buddy line follows
R2-2         ``review``        pages P, Q, R, P single writes in successive cycles, then reads (repack count checked)
R2-3         ``miss``          two requests to one absent page back to back (one fill), and a miss followed by a
                               request to the victim page
R2-4         ``review``        fresh page written in order, lines 0 to 63 with class 4: no repack, accepted in 64
                               cycles, and its 64 writes reach memory in 64 successive cycles
R2-5         ``reset_core``    AXI write attempted while only the core domain is in reset is not accepted
R2-6         ``review``        read parked early in a long repack (captured) and one parked late (reissued), with
                               exactly one reissue
===========  ================  ===========================================================================================

The counterexamples of the Sharjah-CLA protocol models are bench cases of the ``review`` run. Pages P and Q are resident
in one set with pair 0 shared at classes 3 and 4, each case sends its requests back to back, and lines 0 to 3 of both
pages are read afterwards, with the repack count checked (one repack, except where noted).

===========================================  ==================================================================
counterexample                               requests
===========================================  ==================================================================
open page matched in TS while FT closes it   W P.1 c5, W Q.1 c5, W P.0 c5; and W P.1 c5, W Q.0 c4, W P.0 c3
                                             (no repack, P returns classes 3 and 5)
request directly behind an overflowing       W P.0 c5, W P.1 c5, R P.0
write
drain too short                              W P.1 c5 (fits), W P.0 c5 (overflows) while the first is in flight
repack record selected in FT, repack ends    W P.0 c5, then 160 reads of P's lines 0 to 3, one a cycle, across
between TS and FT                            the repack's update and end
writes released at the metadata update       W P.0 c5 twice, then R P.0 once the repack's last bins are written
===========================================  ==================================================================

The cases that held under the specification's rules are DR-1 (scenario 1), R2-2 (scenario 2), R2-3 (scenario 3) and
DR-2 (scenario 4). The fit rule in FT only is a case of the borrowing rule, which is outside this bench.

Build and results
-----------------

The bench is built and run from the repository root as follows (scratch in ``build/tb``)::

    verilator --binary --timing -Wno-fatal --x-initial unique --x-assign unique -j 4 --top-module cla_tb \
        -Irtl <design.json files> models/*.v tb/*.sv -Mdir build/tb/obj -o bench
    build/tb/obj/bench +test=workload +period_ns=1

``+trace_from=N`` and ``+trace_to=N`` print the ports cycle by cycle, and ``+trace_axi`` prints the AXI handshakes.

The table below is the sign-off command's bench check of the first eleven runs on commit 93fc103 (signoff 1.6d, CPU
seconds from Verilator's report, ``+period_ns=1``), with no bench entry in ``signoff/pending``. The command was::

    signoff run signoff/cla.toml --only lock,design,bench --out /var/cache/cla-bench-helper -j 4

It gave PASS for lock (2 of 2 items), design (14 of 14) and bench (14 of 14), and SIGNOFF PARTIAL because the other
checks were left out. The table does not have the ``corners`` run. On the RTL as it now stands the same check passes
all twelve runs (bench 15 of 15), which take 3.0 CPU seconds together, and ``corners`` takes 3,168 cycles and 0.02 s.

===================================================  ======  =======  =======  ========================================
run                                                  result  cycles   seconds  figures
===================================================  ======  =======  =======  ========================================
``test=workload``                                    pass    8,537    0.09     ``lines_per_kcycle`` 941,
                                                                               ``miss_lines_per_kcycle`` 25, hit in
                                                                               cycle 5, return in cycle 2, class 0
                                                                               return in cycle 6
``test=random,seed=1``                               pass    63,553   0.62     134 repacks, 4 relocations
``test=random,seed=2``                               pass    66,655   0.39     180 repacks, 5 relocations
``test=random,seed=3,pages=3,hot_lines=6,...``       pass    36,715   0.25     119 repacks, 1 relocation
``test=reset_core``                                  pass    5,873    0.07
``test=reset_axi``                                   pass    4,879    0.03     write taken 3.5 and 4.0 axi_clk periods
                                                                               after the reset
``test=repack``                                      pass    26,099   0.31     44 released regions popped in order
``test=miss``                                        pass    123,283  1.10     3,072 victim rounds
``test=fill``                                        pass    15,997   0.21     256 fills, one for each page
``test=review``                                      pass    5,961    0.04     ``fresh_page_cycles`` 64
``test=axi``                                         pass    2,931    0.04
===================================================  ======  =======  =======  ========================================

Across the eleven runs the layout model matched 17,887 host writes and 21,083 repack bins at the memory port, and
checked the bin address of 10,378 reads. The random runs and ``axi`` read the three request counters 2,727 times, 305
of them with requests accepted inside the read's window (see Not covered).

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Both come from the sign-off command, run from the repository root on commit bf3e069, before the counter reads were
checked against their windows (commit 93fc103). They have not been run on the bench as it now stands::

    signoff run signoff/cla.toml --only lock,design,bench,mutants,coverage --out build/signoff_mut2 -j 3

=====================================  =========  ======  ===================================================
figure                                 result     bar     note
=====================================  =========  ======  ===================================================
mutants, all modules                   30 of 30   26      one more proved equivalent
mutants, control logic                 20 of 20   14
lines                                  99.8 %     90 %    980 of 982
branches                               99.3 %     90 %    401 of 404
=====================================  =========  ======  ===================================================

Mutant 27 keeps the miss handler's registered copy of the excluded way at its start value. It survived every run
before ``fill``. The copy only keeps an invalid way from being chosen, and the way of the page under repack always
holds a valid tag, so from a start of zeros the mutant changes no output. The mutant runs start from all ones,
though, and then the stuck copy masks every way of every set, so a fill takes the way that tree-PLRU names even while
the set still has an invalid way. The ``fill`` run sees this as a page whose record is fetched twice. Since flops
power up in any state, the mutant is a fault that the block could show.

The uncovered lines and branches cannot be reached from any input. The repack engine's step register is only loaded
with its named codes (its ``default`` item). It leaves its hold step at the first edge, because the overflowing write's
line reaches it from AD at the same edge as the start (the ``else`` of ``if (held_valid)``). The AXI slave never waits
a second edge in its access phase, because the core-domain registers answer one clk edge after an access starts (the
``else`` of ``if (core_reset || access_done)``).

Gate-level runs
~~~~~~~~~~~~~~~

The sign-off command's gatesim check runs the same bench on the synthesized netlist and on the final one, from three
random starts and from all ones. On commit bf3e069 the synthesized netlist (71,912 cells, ``make -f flow/Makefile.inc
build/flow/synth.v THREADS=3``) passed all eleven runs from every start. The final netlist was not run with this
bench, because that build had no routed database, so the check as a whole has not passed on it.

Own checks
----------

Beside the sign-off command, the project runs checks of its own on the built design (``make signoff-own``). Each
one is also run on an input with a known fault, which it must fail.

=================  ===================================================  ==============================================
check              rule                                                 input with a fault
=================  ===================================================  ==============================================
four-state         no control output is unknown from the first clk      a top whose ``cmp_ready`` is never reset, and
                   edge of a power-up reset to 300 cycles after         an AXI slave without the reset gates on its
                   release, in three release orders (Icarus)            outputs
floorplan          the placed database against the floorplan and scan   a class macro turned, a repack buffer macro
                   targets                                              lifted 5 um, ``cmp_valid`` on the north edge
clock figures      clk and axi_clk insertion delay and skew, and clk's  limits far below any tree, and a port spread
                   port-register spread (see below)                     limit of 1 ps with the others left wide
Vt mix             SLVT share of the cells at most 35%                  two cells in five turned to SLVT
scan flush         a pattern flushed through every chain of the final   chain 5 one flop short
                   netlist
=================  ===================================================  ==============================================

The four-state check (``make xcheck``) runs three power-ups in Icarus, each in a fresh simulation: both reset pins
released together, ``rst_n`` released first and ``axi_aresetn`` released first, after a hold of 40 clk cycles and with
10 cycles between the two releases. After every clk edge, from the first one that sees the reset until 300 cycles past
the last release, it checks that ``cmp_ready``, ``dcp_valid``, ``mem_req_valid``, ``mem_rsp_ready``, the AXI readies
and valids, ``axi_irq`` and ``axi_aclk`` are known. Payload outputs are read only with their valid and are not
checked. On commit 6ba3b2b the check passes in all three orders, and both bad inputs fail in every order. On the RTL
before commit 4a96431 it fails too: the AXI readies, valids and ``axi_irq`` are unknown from the first clk edge of
the reset until the first ``axi_aclk`` edge after release.

The clock figures are taken at SS on the extracted wires, in the functional mode with the SDC's derates, against the
limits of the Clock tree section of the Sharjah-CLA specification. Insertion delay is the latest arrival at a register
or SRAM clock pin under the late derate, and skew is the spread of the late arrivals over the same sinks. The nominal
figures are printed beside them. Port registers are the registers on a path from an input port or to an output port
that the SDC times against clk's mean arrival, which leaves out the AXI ports (timed at the forwarded clock's pin) and
the resets. Their spread is the largest distance of a port register's arrival from the mean arrival of all clk
registers, both taken midway between the early and the late derate with the SRAMs left out, because that is the mean
the port budgets count from. This is the port-register skew of the sign-off clocks check at SS, which that check also
judges at TT and FF. The script also prints the mean arrival and the register count of nine regions: the metadata
band (from the lowest metadata SRAM to the north edge of the core) and a grid of four columns by two rows below it.

On the routed databases of runs P5 and P6 (slow-corner SPEF from the flow's views):

======================================  ==============================  ==============================
figure                                  run P5                          run P6
======================================  ==============================  ==============================
clk insertion, late derate (nominal)    399.5 ps (380.5)                380.4 ps (362.3)
clk skew, late derate (nominal)         119.7 ps (114.0)                105.5 ps (100.4)
clk port spread, over 50 ps             79.6 ps, 281 of 2,227           58.8 ps, 123 of 2,227
clk mean arrival                        291.3 ps                        291.0 ps
axi_clk insertion and skew, late        281.0 ps and 6.0 ps             291.1 ps and 3.9 ps
======================================  ==============================  ==============================

Run P5's port spread agrees with the sign-off clocks check on that run, which read 79.7 ps at SS with 281 of 2,227
port registers over. The check fails in both runs on clk's insertion, skew and port spread.

Not covered
-----------

Output values while their valid is low are not checked, because the interface specification leaves them open. The
metadata records that the block writes back are checked for their format everywhere, but against the layout model only
in directed cases, because an eviction can come after younger writes to its page have been accepted. The same-cycle
orderings of the interface specification for ``FREE_PUSH`` and a relocation, and for ``RELEASED_POP`` and a release,
are reached by sweeps of one cycle, since the ports cannot show in which cycle the block acts.

Cycles are checked exactly where the specifications fix them: the hit and return latencies, the class 0 return, the
workload's 17 cycles a run, the fresh page's 64, and the cycle in which a request counter counts. For the counters the
specifications give these rules:

======================================================  =====================================================
section                                                 rule
======================================================  =====================================================
interface specification, Registers                      ``WRITES`` counts writes accepted with a legal class,
                                                        ``READS`` reads accepted and ``CLASS_ERRORS`` writes
                                                        dropped for an illegal class
interface specification, Streams                        a transfer happens at the rising clk edge at which
                                                        valid and ready are both high
specification, Pipeline and Writes                      cycle 0 is that edge and holds the class range check,
                                                        so a dropped write counts at its acceptance too
interface specification, Registers                      counters count on the core clock and read as a 32-bit
                                                        snapshot
interface specification, Ordering where requests meet   a counter read and its event in one cycle return the
                                                        value before the event
======================================================  =====================================================

An event of the three request counters is therefore fixed to the clk edge at which its request is accepted, and the
scoreboard keeps that edge for every request. Neither document says in which clk cycle a read takes its snapshot,
counted from its address valid or from its address handshake, so the read's own cycle, which the ordering rule needs,
is not fixed. AXI4-Lite lets a slave act on an address before it raises ``axi_arready``, so the earliest snapshot is
taken at the first clk edge that sees ``axi_arvalid``, and a request accepted before that edge must be in the value.
The data must be stable when ``axi_rvalid`` is first seen, so a request accepted at that edge or later must not be in
it. The bench holds each read to this window, to the cycle at both ends, and compares it exactly when no request is
accepted inside the window. That covers every read at the end of a run, and 2,422 of the 2,727 reads of the random and
``axi`` runs on commit 93fc103, most of them during traffic.

The other 305 reads stay bounded. A sentence in the interface specification such as "a counter read returns the count
before the clk edge of its address handshake" would make them exact. On that commit every one of them matched the
count before the second clk edge after its address became valid, which is the edge before its handshake at the slave's
present timing. A rule that placed the snapshot at the handshake edge would therefore fail on the RTL as it stands,
because the request accepted at the edge before the handshake is missing from the value (17 errors in ``axi`` with
that window).

Two temporary copies of the bench, not committed, show that the check fails on a wrong expectation. With the count of
an exact read taken one clk edge early, ``random +seed=1`` failed with 7 errors and ``axi`` with 1 (for example
``WRITES during traffic reads 577, expected exactly 576``). With every lower bound raised by one, they failed with 976
and 17 errors.

For the following the specifications give no cycle, and the bench holds them to the bounds that they give:

- ``REPACKS``, ``RELOCATIONS`` and ``MISSES`` while their events happen. These events are not seen at the ports in a
  fixed cycle. A repack ends after its metadata update and the memory port's acceptance of its last reissued read, a
  relocation may count at its take of a region or at the end of its repack, and a miss is found in TS. Neither
  document gives the cycle in which they count, so they are compared only when the block is idle.
- The first request after a core reset. ``cmp_ready`` waits for the sweep, for the old responses and for
  ``CONTROL.enable``, and the release through the synchronizer has no fixed length at the ports, so no request may be
  accepted within 256 cycles of the reset's end.
- The AXI slave after its reset, which accepts transfers two to four axi_clk periods after it ends. The bench starts
  a write in the first cycle after the reset and checks that its address is taken within that window, counted from
  the first clk edge that sees the release (3.5 and 4.0 periods in the two rounds of ``reset_axi``).
- The miss stream and the repacks, whose length depends on the memory latency. The miss-stream rate is a figure.

The bench cannot see which way a page takes, so the victim choice is checked through properties that hold for every
placement of pages in ways: no eviction while a way is invalid, and never one of the two most recently used pages.
Counter wrap, scan shift and the two late changes are outside this bench.
