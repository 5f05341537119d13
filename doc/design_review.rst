Sharjah-CLA design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. A second set of cases came later from a reading of the
plan and the requirements. Every case below was checked against the specification, and each one has a test or run in
the project.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-1
     - Page A line 2 is written, one request to page B closes A, and a write to A line 3 has read its macros before A's write-back, so it fits against A's stale class vector and line 2's write is lost.
     - high
     - The closing record is held in the write-back register and is a bypass source. TS copies a matching record into the request's own record.
     - bench ``test=review`` (write A, request B, write A's buddy)
   * - DR-2
     - An overflowing write replayed after the repack lets a read parked behind it capture a bin without its data, and a younger write to the line is overtaken.
     - high
     - The overflowing write is retired inside the repack. Its line is merged into its bin on the way to memory.
     - bench ``test=repack``
   * - DR-3
     - A zero line written to an empty pair counts as an overflow, the new layout keeps the pair empty, and the write repacks forever.
     - high
     - Class 0 writes never overflow, and every pair owns a bin from set-up on (see case 4 below).
     - bench ``test=review`` (zero a fresh page, then write one line)
   * - DR-4
     - A read parked after the repack has written its bin never captures data.
     - high
     - Such a read is late, and is reissued at its new address after the metadata update.
     - bench ``test=repack`` (read of line 0 late in a long repack)
   * - DR-5
     - A stream of metadata misses gives far less than one line per cycle.
     - medium
     - The throughput bound is stated for resident pages, and the workload reports a miss stream separately.
     - bench ``test=workload`` (both figures)
   * - DR-6
     - One epoch bit under synchronous reset returns to 0 at each core reset, so an old fill response is taken for a new one.
     - high
     - A count of outstanding reads, cleared only at power-up; responses are dropped until it is zero, with cmp_ready low meanwhile.
     - bench ``test=reset_core``
   * - DR-7
     - An AXI reset alone clears META_BASE and the region queues while the core runs.
     - high
     - Configuration, queues and counters are core-domain registers under rst_n. The AXI domain holds only the handshake.
     - bench ``test=reset_axi``
   * - DR-8
     - Every reset choice for the divider flop stops a clock or leaves the AXI domain unreset or unknown.
     - high
     - The divider is reset only while both resets are asserted, and the AXI domain leaves reset two axi_clk periods after the divider starts.
     - four-state simulation (``make xcheck``); bench ``test=reset_core``, ``test=reset_axi``
   * - DR-9
     - The borrowing-rule change in FT alone keeps the pair shared in the repack's layout, so the write repacks forever.
     - high
     - One fit function serves FT and the repack layout.
     - first change's bench (pair of classes 4 and 3, write 5 to the first)
   * - DR-10
     - A metadata miss can pick the way of the page under repack as its victim.
     - medium
     - That way is never a victim.
     - bench ``test=miss``
   * - DR-11
     - East-edge outputs budgeted from the clock port leave 102 ps.
     - rejected as stated
     - Port budgets count from the mean clock arrival at the registers, so the tree's latency cancels. The port registers must sit within 5% of the period of the mean, and east-edge flops are sized for 20 fF.
     - sign-off ``clocks`` and ``sdc`` checks (``sdc`` passes in the early run; ``clocks`` needs a routed tree and has not run)
   * - DR-12
     - A divider balanced with the core sinks puts axi_clk at 440 to 570 ps, over 420 ps.
     - medium
     - The divider is placed beside the clock entry, driven from the first root buffer, outside the core skew group.
     - own clock-tree script on the routed tree (not yet run; the tree of run P2 gave 523 ps on axi_clk)
   * - DR-13
     - The plan's cell area matches a tracker depth of 16, not the depth near 28 that 50,000 cells need, so the core starts above 46%.
     - medium
     - The outline is derived from the synthesized netlist once TRACKER_DEPTH is chosen.
     - floorplan script in CI (utilization)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R2-1
     - Eight reads of an odd line are parked late during a repack and a write to that line waits. The write is freed at the metadata update and reaches memory before some of the reissued reads, which then return a mixture of the old and new line.
     - high
     - Writes to the page stay held, and its way protected, until the memory port has accepted the last reissued read of the page.
     - bench ``test=review``
   * - R2-2
     - Single writes to pages P, Q, R, P in successive cycles. The second P read its macros before P's write-back and reaches FT when the write-back register already holds Q.
     - high
     - TS copies a matching write-back record into the request's own record register. Held requests keep comparing.
     - bench ``test=review``
   * - R2-3
     - Requests behind a metadata miss keep tag reads from before the fill, so a hit to the evicted page overwrites the new page's record, and a second request to the missing page fills it into a second way.
     - high
     - After a fill, the missing request and every younger one replay from RD and read the tags again.
     - bench ``test=miss``
   * - R2-4
     - The first write to each empty pair of a fresh page starts a repack, so writing a new page takes over 1,000 memory transfers.
     - medium
     - Every pair owns at least one bin from software's set-up on, and keeps it in every repack. Only a shared pair whose classes stop fitting starts a repack.
     - bench ``test=review`` (fresh page written in order)
   * - R2-5
     - The AXI port accepts a register write while the registers are in core reset, and the write is lost.
     - high
     - The AXI address and data readies are low while either domain is in reset. A transfer interrupted by a core reset completes with SLVERR.
     - bench ``test=reset_core``
   * - R2-6
     - The early-release change cannot release a parked read whose bin it never captured, and a parked class 0 read never gets a written-back flag.
     - high
     - The base tracker reissues a late read at an address from the repack's new layout, enabled at the metadata update, so the change swaps only the enable. A class 0 read is answered at once and never parked.
     - bench ``test=review``; second change's bench
