Sharjah-CLA design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. A second set of cases came later from a reading of the
plan and the requirements. Every case below was checked against the specification, and each one has a test or run in
the project.

First review
------------

=====  ==============================================================  ========  =======================================================  ==========================
case   failing case                                                    severity  fix, or reason for none                                  test or run
=====  ==============================================================  ========  =======================================================  ==========================
DR-1   Page A line 2 is written, one request to page B closes A, and   high      The closing record is held in the write-back register     bench ``test=review``
       a write to A line 3 has read its macros before A's write-back,            and is a bypass source. TS copies a matching record       (write A, request B,
       so it fits against A's stale class vector and line 2's write              into the request's own record.                            write A's buddy)
       is lost.
DR-2   An overflowing write replayed after the repack lets a read      high      The overflowing write is retired inside the repack. Its   bench ``test=repack``
       parked behind it capture a bin without its data, and a younger            line is merged into its bin on the way to memory.
       write to the line is overtaken.
DR-3   A zero line written to an empty pair counts as an overflow, the high      Class 0 writes never overflow, and every pair owns a bin  bench ``test=review``
       new layout keeps the pair empty, and the write repacks forever.           from set-up on (see case 4 below).                        (zero a fresh page, then
                                                                                                                                           write one line)
DR-4   A read parked after the repack has written its bin never        high      Such a read is late, and is reissued at its new address   bench ``test=repack``
       captures data.                                                            after the metadata update.                                (read of line 0 late in a
                                                                                                                                           long repack)
DR-5   A stream of metadata misses gives far less than one line per    medium    The throughput bound is stated for resident pages, and    bench ``test=workload``
       cycle.                                                                    the workload reports a miss stream separately.            (both figures)
DR-6   One epoch bit under synchronous reset returns to 0 at each core high      A count of outstanding reads, cleared only at power-up;   bench ``test=reset_core``
       reset, so an old fill response is taken for a new one.                    responses are dropped until it is zero, with cmp_ready
                                                                                 low meanwhile.
DR-7   An AXI reset alone clears META_BASE and the region queues while high      Configuration, queues and counters are core-domain        bench ``test=reset_axi``
       the core runs.                                                            registers under rst_n. The AXI domain holds only the
                                                                                 handshake.
DR-8   Every reset choice for the divider flop stops a clock or leaves high      The divider is reset only while both resets are           four-state simulation
       the AXI domain unreset or unknown.                                        asserted, and the AXI domain leaves reset two axi_clk     (``make xcheck``); bench
                                                                                 periods after the divider starts.                         ``test=reset_core``,
                                                                                                                                           ``test=reset_axi``
DR-9   The borrowing-rule change in FT alone keeps the pair shared in  high      One fit function serves FT and the repack layout.         first change's bench
       the repack's layout, so the write repacks forever.                                                                                  (pair of classes 4 and 3,
                                                                                                                                           write 5 to the first)
DR-10  A metadata miss can pick the way of the page under repack as    medium    That way is never a victim.                               bench ``test=miss``
       its victim.
DR-11  East-edge outputs budgeted from the clock port leave 102 ps.    rejected  Port budgets count from the mean clock arrival at the     sign-off ``clocks`` and
                                                                       as stated registers, so the tree's latency cancels. The port        ``sdc`` checks
                                                                                 registers must sit within 5% of the period of the mean,
                                                                                 and east-edge flops are sized for 20 fF.
DR-12  A divider balanced with the core sinks puts axi_clk at 440 to   medium    The divider is placed beside the clock entry, driven      own clock-tree script on
       570 ps, over 420 ps.                                                      from the first root buffer, outside the core skew group.  the routed tree
DR-13  The plan's cell area matches a tracker depth of 16, not the     medium    The outline is derived from the synthesized netlist once  floorplan script in CI
       depth near 28 that 50,000 cells need, so the core starts above            TRACKER_DEPTH is chosen.                                  (utilization)
       46%.
=====  ==============================================================  ========  =======================================================  ==========================

Second review
-------------

=====  ==============================================================  ========  =======================================================  ==========================
case   failing case                                                    severity  fix, or reason for none                                  test or run
=====  ==============================================================  ========  =======================================================  ==========================
R2-1   Eight reads of an odd line are parked late during a repack and  high      Writes to the page stay held, and its way protected,      bench ``test=review``
       a write to that line waits. The write is freed at the metadata            until the memory port has accepted the last reissued
       update and reaches memory before some of the reissued reads,              read of the page.
       which then return a mixture of the old and new line.
R2-2   Single writes to pages P, Q, R, P in successive cycles. The     high      TS copies a matching write-back record into the           bench ``test=review``
       second P read its macros before P's write-back and reaches FT             request's own record register. Held requests keep
       when the write-back register already holds Q.                             comparing.
R2-3   Requests behind a metadata miss keep tag reads from before the  high      After a fill, the missing request and every younger one   bench ``test=miss``
       fill, so a hit to the evicted page overwrites the new page's              replay from RD and read the tags again.
       record, and a second request to the missing page fills it into
       a second way.
R2-4   The first write to each empty pair of a fresh page starts a     medium    Every pair owns at least one bin from software's set-up   bench ``test=review``
       repack, so writing a new page takes over 1,000 memory transfers.          on, and keeps it in every repack. Only a shared pair      (fresh page written in
                                                                                 whose classes stop fitting starts a repack.               order)
R2-5   The AXI port accepts a register write while the registers are   high      The AXI address and data readies are low while either     bench ``test=reset_core``
       in core reset, and the write is lost.                                     domain is in reset. A transfer interrupted by a core
                                                                                 reset completes with SLVERR.
R2-6   The early-release change cannot release a parked read whose     high      The base tracker reissues a late read at an address from  bench ``test=review``;
       bin it never captured, and a parked class 0 read never gets a             the repack's new layout, enabled at the metadata update,  second change's bench
       written-back flag.                                                        so the change swaps only the enable. A class 0 read is
                                                                                 answered at once and never parked.
=====  ==============================================================  ========  =======================================================  ==========================
