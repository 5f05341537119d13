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
``tb/cla_tb.sv``                ``cla_tb``             clock from ``+period_ns``, both resets, the design, run selection,
                                                       watchdog and verdict
``tb/cla_tb_stimulus.sv``       ``cla_tb_stimulus``    compressor driver (queued requests, random valid gaps, read tags)
                                                       and decompressor sink (random or steady ``dcp_ready``)
``tb/cla_tb_scoreboard.sv``     ``cla_tb_scoreboard``  youngest accepted write of every line, outstanding reads by tag,
                                                       stream and reset checks on the west edge
``tb/cla_tb_memory.sv``         ``cla_tb_memory``      memory controller: 64-byte bins in an associative array, masked
                                                       writes, reads answered out of order, memory-side checks
``tb/cla_tb_axi.sv``            ``cla_tb_axi``         AXI4-Lite master on ``axi_aclk`` and the AXI-side checks
``tb/cla_tb_software.sv``       ``cla_tb_software``    page records and bins, register access, region queue service
``tb/cla_tb_traffic.sv``        ``cla_tb_traffic``     runs ``workload`` and ``random``, latency probe
``tb/cla_tb_resets.sv``         ``cla_tb_resets``      runs ``reset_core`` and ``reset_axi``
``tb/cla_tb_repack.sv``         ``cla_tb_repack``      runs ``repack`` and ``miss``
``tb/cla_tb_directed.sv``       ``cla_tb_directed``    runs ``review`` and ``axi``
==============================  =====================  ===============================================================

Pages are set up the way software would do it. Each page gets a 64-bin region of its own and a record at bin address
``META_BASE + page number`` (``META_BASE`` is 0x3_0000_0000), laid out as the Metadata records section of the
specification gives it. A page is either fresh (every class 0, every pair shared), random (chosen classes, a share of
pairs split, shared pairs always within the fit rule), or built with a given number of split pairs whose classes never
fit again, which makes a repack long and predictable. Each line gets random data in granules 0 to ``class-1`` at its
offset in its bin, and the unused granules of every bin hold garbage, so a return that leaks a neighbour's granules is
caught. A page can be set up with no spare bin, so that its next split relocates it. Free regions are pushed through
``FREE_PUSH``, and in the random runs a software loop keeps that queue stocked and recycles what ``RELEASED_POP`` gives.

The memory model takes a read's data when the read is accepted, so requests to one bin address keep their order, and
answers in random order after a random latency. ``mem_req_ready``, ``dcp_ready`` and the gaps between compressor
requests are random with a percentage that each run sets.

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
latency                                      without contention a hit reaches ``mem_req_valid`` by cycle 7, a
                                             response reaches ``dcp_valid`` by cycle 4, and the write request
                                             carries the line at the bin and offset that the layout gives
resets                                       no transfer is accepted on any port while its domain is in reset,
                                             ``dcp_valid`` and ``mem_req_valid`` are low in core reset, and no
                                             request is accepted within 256 cycles of a core reset or while a
                                             response to a read from before it is outstanding
counters                                     ``WRITES``, ``READS`` and ``CLASS_ERRORS`` match the scoreboard, and
                                             directed cases check ``REPACKS``, ``MISSES`` and ``RELOCATIONS``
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
                                                     any class. Every line is read at the end and the counters
                                                     are compared.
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
                                                     core reset hits a long repack in its write phase.
``+test=reset_axi``                                  AXI reset alone twice in mid-traffic, once during a register
                                                     read and once during a write. An AXI write starts in the
                                                     first cycle after each reset ends. Configuration and queues
                                                     read back unchanged and core traffic keeps flowing.
``+test=repack``                                     Overflow with a read and a write to the same line in the next
                                                     cycles and more reads than the tracker holds, a long repack
                                                     with reads parked early and late, relocation with an empty
                                                     free-region queue filled later, and relocation with a full
                                                     released-region queue.
``+test=miss``                                       Miss with a dirty victim, misses to one set during a long
                                                     repack of a page in it, two requests to one absent page back
                                                     to back, and a miss followed by writes to every page of its
                                                     set, then eviction of all of them and a check of their
                                                     written-back records.
``+test=review``                                     The directed cases of the design review (see below) and the
                                                     latency probe.
``+test=axi``                                        Every register, byte strobes, unmapped addresses, writes to
                                                     read-only registers, a write and a read in one cycle,
                                                     ``CONTROL.enable``, the region queues, class errors, interrupt
                                                     enables and clears, and the event counters.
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
R2-4         ``review``        fresh page written in order, lines 0 to 63 with class 4: no repack, 72 cycles at most
R2-5         ``reset_core``    AXI write attempted while only the core domain is in reset is not accepted
R2-6         ``review``        read parked early in a long repack (captured) and one parked late (reissued), with
                               exactly one reissue
===========  ================  ===========================================================================================

Build and results
-----------------

The bench is built and run from the repository root as follows (scratch in ``build/tb``)::

    verilator --binary --timing -Wno-fatal --x-initial unique --x-assign unique -j 4 --top-module cla_tb \
        -Irtl <design.json files> models/*.v tb/*.sv -Mdir build/tb/obj -o bench
    build/tb/obj/bench +test=workload +period_ns=1

``+trace_from=N`` and ``+trace_to=N`` print the ports cycle by cycle, and ``+trace_axi`` prints the AXI handshakes.

All ten runs pass on the RTL as it stands (CPU seconds from Verilator's report, ``+period_ns=1``):

===================================================  ======  ======  =======  =========================================
run                                                  result  cycles  seconds  figures
===================================================  ======  ======  =======  =========================================
``test=workload``                                    pass    8,469   0.12     ``lines_per_kcycle`` 941,
                                                                              ``miss_lines_per_kcycle`` 25, hit in
                                                                              cycle 5, return in cycle 2
``test=random,seed=1``                               pass    65,247  1.16     148 repacks
``test=random,seed=2``                               pass    68,859  1.11     161 repacks
``test=random,seed=3,pages=3,hot_lines=6,...``       pass    35,857  0.58     119 repacks
``test=reset_core``                                  pass    4,615   0.11
``test=reset_axi``                                   pass    5,153   0.12
``test=repack``                                      pass    4,951   0.10
``test=miss``                                        pass    20,864  0.43
``test=review``                                      pass    3,919   0.08     ``fresh_page_cycles`` 64
``test=axi``                                         pass    2,270   0.05
===================================================  ======  ======  =======  =========================================

Not covered
-----------

Output values while their valid is low are not checked, because the interface specification leaves them open. After a
repack the bench checks that bins stay inside known regions, not their exact addresses, which the returns check
instead. Three same-cycle orderings of the interface specification have no directed case: a ``FREE_PUSH`` meeting a
relocation, a ``RELEASED_POP`` meeting a release, and a counter read meeting its event. Counter wrap, scan and the two
late changes are outside this bench.
