Sharjah-CLA protocol models
===========================

Three things in Sharjah-CLA decide whether a read returns the right line: which copy of a page's record is the
current one (macros, open page register, write-back register, repack record, memory), the order of requests to one bin
across a repack, and the hand-over of parked reads. We checked these with two small Murphi models before the RTL of
the metadata cache, the repack engine and the read tracker was written. The message model follows requests, memory
traffic, fills, evictions and repacks at transaction level. The pipeline model follows IN to MQ cycle by cycle with
the record tables. A Python reference model gives the function of the block at transaction level for the testbench.

The models found four places where the pipeline as specified uses a wrong or empty record, or parks a read that
nothing releases, and one where the repack drain is too short. Each is listed under Counterexamples with the rule that
the models then proved.

Running the models
------------------

``make model`` runs everything. It installs the Debian package rumur if ``rumur`` is missing, runs the reference
model's self-test, and then, for every line of ``model/cla_messages.runs`` and ``model/cla_pipeline.runs``, sets the
model's constants, translates it with rumur, compiles the verifier with ``gcc -O2 -mcx16`` and runs it with four
threads. Builds go to ``build/model/``, one verifier and one log per configuration. ``make model-messages`` and
``make model-pipeline`` run one model each. The target is not part of CI.

A configuration whose expected result is ``pass`` must end with ``No error found``. The other configurations switch one
rule back to a reading that the models showed to be wrong, and they must report that error, which keeps the models
from passing vacuously. A verifier that has not finished after 300 s (``MODEL_TIME_LIMIT``) fails, as does a missing
tool, a translation or compile error, or any unexpected result.

Every verifier is generated with ``--deadlock-detection stuck``, so a state from which no rule can fire before all
requests are done is an error, and each model states the liveness property that the state where every request has
completed stays reachable from every state. Idle fields (empty queue slots, the record of an invalid way, the fields
of a stage register that holds no request) are undefined, so they do not multiply the states, and reading one is an
error.

Message model
-------------

``model/cla_messages.m`` holds one cache set. Its agents are the host, the metadata cache with the miss handler, the
memory request queue for host requests, the memory, the repack engine, the read tracker and software, which keeps the
free and released region queues.

=====================  ======================================================================================
agent                  behaviour in the model
=====================  ======================================================================================
host                   sends a budget of requests, each a read or a write of a chosen class to any line
FT (atomic)            takes the oldest request against the current record: hit, miss, park, hold or overflow
metadata cache         1 or 2 ways, valid, dirty, page and record per way, victim any way but the repack's
miss handler           dirty victim write-back, fill read, fill response into the chosen way
memory port            takes one request at a time from any source that has one
memory                 bins of 8 granules and one record per page, each request performed when it is taken
responses              any order, held in a pool of slots that is reduced by symmetry
repack engine          drain, read old bins, layout, relocation, write new bins in order, update, release
read tracker           parks reads in arrival order, captures bins as they are written, reissues late reads
software               pushes a free region and pops a released one when the engine waits on a queue
=====================  ======================================================================================

A granule of a bin holds the identifier of the write that placed it. Every page starts with each pair shared at
classes 3 and 4, its data in place, and no page resident. Writes use classes 5, 4 and 0, which give a fitting write,
an overflow under both fit rules, a case where only the borrowing rule overflows (3 + 5), and a class 0 write. A page
has 1 or 2 pairs and a region of twice as many bins, so a page with capacity equal to its pair count relocates at its
first split.

A response that its consumer does not expect in its current state is an error: a fill without a waiting miss, a
repack read outside the read step or for a bin already received, a parked read that is released with neither data
nor a late mark, and a bin written twice for one parked read.

The model checks these properties.

- Ownership. A page is in at most one way, the page under repack stays in its way, a victim being written back is in
  no way, a clean way equals memory, and the record of the current owner (repack record, way, victim buffer or
  memory) holds the class of every committed write.
- Data. Every read, whether from memory, from a captured bin or reissued, returns the class of the youngest write to
  its line accepted before it and exactly that write's granules, as the section Ordering where requests meet of the
  Sharjah-CLA interface specification requires.
- Order. When all requests are done, every line's bin holds its youngest write, and no host, repack or reissued
  request touches a region that its page does not own.
- Layout. Outside a repack every shared pair passes FT's fit rule, and no page uses more bins than its capacity.
- Deadlock. Every request completes.

Pipeline model
--------------

``model/cla_pipeline.m`` fires one rule per clock cycle. The rule's parameters are the inputs of that cycle: the host's
request or none, whether the memory takes the head of the memory request queue, whether the outstanding metadata
write-back or fill completes (or, while a victim is chosen, which of ways 0 and 1), whether the repack engine finishes
its current step and whether the tracker releases its oldest entry. Inputs that cannot matter in a state are disabled.

It holds the ingress register, the request queue with its issue pointer, the RD, TS, FT, AD and MQ stage registers,
the memory request queue (sequence number and page of each entry), and these tables:

=======================  ================================================================================
table                    contents
=======================  ================================================================================
macros                   per way: valid, dirty, page, record (pair state and the two classes)
open page register       page, way and record of the run of writes in progress
write-back register      closing page, written to the macros in the next cycle
repack record            page, way, record until the hand-off, phase (drain, busy, hand-off, release)
own record               the record a request carries from TS to FT, with its one-hot select
tracker                  number of parked reads
metadata in memory       one record per page
=======================  ================================================================================

The model contains only what the Sharjah-CLA specification states: issue held during a miss, a replay wait, the macro
write of a closing page and a lack of memory queue credits; replay on a miss, a write to the page under repack, a read
to it with the tracker full and an overflow with the engine busy (from a register one cycle later); the page compares
in TS, the record copy from the write-back register and the repack record, and the same-page bypass in FT; the blocking
miss that closes the open page first and replays from RD; and the repack that holds the page's writes and protects its
way until its parked reads are released. Where the specification allows more than one reading, a switch selects it
(see Counterexamples).

A reference copy of every page's record is updated as FT commits each write in order. The model checks these
properties.

- Order and data. Every request in FT uses a record equal to the reference for its page, so the buddy-fit decision
  always sees the current class of the buddy, and FT commits requests in arrival order.
- Ownership. The open page register, write-back register and repack record never hold one page twice, the current
  owner's record equals the reference, a victim is written back with its newest record, a fill brings the newest
  record and never fills a resident page, and the page under repack keeps its way.
- Resources. No macro read shares a cycle with a macro write, and the repack does not read while an older write to
  its page is still on its way to memory.
- Layout and tracker. No read is parked unless a repack runs, and outside a repack every shared pair passes FT's fit
  rule.
- Deadlock. Every request completes.

The directed configurations restrict the host's requests to the cases below, in any timing:

========  ======================================================================================
scenario  requests
========  ======================================================================================
1         write P (line 1), one request to Q, write P (line 0)
2         writes to P, Q and R, then any request to P, all three resident
3         any request to absent page R, any request to P or Q (one of them its victim), R twice
4         overflowing write to P (line 0 at class 5), then two requests to P
========  ======================================================================================

Reference model
---------------

``model/cla_model.py`` (Python standard library only) holds the data layout, ``pair_fits`` for the base rule and the
borrowing rule, the bin index, placement and extraction of a line, the record's memory format, the repack layout with
relocation, and writes, reads, overflow and repack at transaction level. Requests complete one at a time in arrival
order, which is the outcome that the ordering table requires.

``python3 model/cla_model.py --selftest`` checks worked examples: the specification's pair 5 example, bin indices with
split pairs, an odd line's byte enables, relocation once the count passes the capacity, the borrowing-rule case 4 + 3
growing to 5, class 0 and class 9 writes, and the record format. It also requires that bad inputs (class 9 to the fit
function, a negative class, capacity 65, an unknown rule) are refused, and it exits with status 1 on any failure. A
copy with the base rule changed to ``a + b < 8`` fails six checks.

``python3 model/cla_model.py [--rule borrow] TRACE`` replays a request list, one request per line: ``P page base
[capacity]`` sets up a page, ``F region`` pushes a free region, ``W page line class seed`` writes a line filled from
the seed and ``R page line`` reads one. It prints each outcome and the counters.

Results
-------

Figures from ``make model`` with four threads. Times are the verifier's run, excluding its build (about 12 s each,
four at a time). The whole target took 6 min 34 s.

================================  =================================================  ===========  ====
configuration                     size and switches                                       states  time
================================  =================================================  ===========  ====
messages_one_page                 1 page, 2 pairs, 1 way, tracker 2, 4 requests          676,218  23 s
messages_eviction                 2 pages, 1 pair, 1 way, tracker 1, capacity 1          823,891  25 s
messages_two_ways                 2 pages, 1 pair, 2 ways, classes 5 and 4             1,964,079  71 s
messages_one_page_late_changes    as one_page, borrowing rule, early release             490,671  18 s
messages_eviction_late_changes    as eviction, borrowing rule, early release             881,287  26 s
messages_rule_mismatch            borrowing rule in FT only                          error found   0 s
messages_write_release_at_update  writes released at the metadata update             error found   1 s
pipeline_buddy                    scenario 1, 3 requests                                   2,229   0 s
pipeline_three_pages              scenario 2, 3 pages, 3 ways                             80,045   9 s
pipeline_miss                     scenario 3, 3 pages, 2 ways                            241,630  23 s
pipeline_overflow                 scenario 4, 3 requests                                   2,613   1 s
pipeline_two_pages                any 4 requests, 2 pages, 2 ways                        358,557  27 s
pipeline_one_way                  any 4 requests, 2 pages, 1 way                         404,763  33 s
pipeline_three_pages_any          any 3 requests, 3 pages, 2 ways                        225,607  16 s
pipeline_two_pages_late_change    as two_pages, borrowing rule                           378,445  25 s
pipeline_rule_mismatch            borrowing rule in FT only                          error found   1 s
pipeline_open_page_select         scenario 1, open page selected in FT               error found   0 s
pipeline_repack_select            scenario 4, repack record selected in FT           error found   0 s
pipeline_overflow_no_replay       scenario 4, no replay behind an overflow           error found   0 s
pipeline_drain_snapshot           drain over the queue's contents only               error found   0 s
pipeline_repack_flag              scenario 4, FT trusts the TS repack compare alone  error found   0 s
================================  =================================================  ===========  ====

Any four requests over three pages was cut, because it took 496 s (3.9 million states, most of it in the liveness
proof). It is covered by any three requests over three pages, any four over two pages, and the four directed cases.

What the models leave out
-------------------------

The message model makes FT atomic, folds the open page and write-back registers into the way, and lets the memory port
take any source first, which covers the fixed priority under every timing. It has 1 or 2 pairs a page, regions of 2 or
4 bins, at most 4 requests, a tracker of 1 or 2 entries and region queues of one entry. A tracker entry is parked and
a bin is announced in separate steps, so the race of both in one cycle is left to the RTL (see the decisions below).

The pipeline model has one pair a page, write classes 5 and 4, at most 4 requests, and no data or bin addresses. The
repack engine is a box with a drain, a busy time of one or more cycles, the hand-off and the release, the tracker a
count, and the fill and victim write-back one delayed event each. The victim is one of ways 0 and 1.

Neither model has resets, the tag sweep, the AXI side, class errors, counters, or other cache sets. Reads of a line
with class 0 are answered at once in both.

Decisions in the models
-----------------------

The specification leaves the following open. The models take the choice given here, and the RTL must do the same.

- The write-back register is written to the macros in the cycle after the close, and no request is in RD in that
  cycle. Killing the request in RD from the registered write-back valid and issuing it again behaves the same. Closes
  in successive cycles (pages P, Q, R) then each find the register free.
- When a page's write overflows, the open page register is emptied if it holds that page, since its record moves to
  the repack record. An overflowing write to another page closes the open page like any other write.
- The repack hands its record to the write-back register in a cycle in which neither FT nor the miss handler closes a
  page, and FT's close goes first.
- During a miss the victim is any way except the one of the page under repack. With no such way the miss waits for
  the repack to end.
- A read that reaches the page after the metadata update but before the repack ends is parked as late and reissued.
- A read that is parked in the cycle in which its line's bin is announced to the tracker must either capture that bin
  or be marked late, never neither. Since a bin is announced one cycle after the memory port accepts it, the late mark
  is taken from the announcements already made, the same event that sets the written-back flag, and not from the
  engine's write pointer.
- Software is modelled as supplying a region when the engine waits for one and taking a released region when it needs
  one. Doing either earlier only reaches the same states sooner.

Counterexamples
---------------

Each case gives the trace that the verifier printed and the rule that removed it, and each is a testbench
case. Pages P and Q (and R) are resident in one set, and their pair (lines 0 and 1) starts shared at classes 3 and 4
unless stated. Requests are sent back to back, one per cycle, with the memory port and decompressor ready. The bench
checks the class and data of every line of the pages afterwards against the reference model, and that every read
returns.

**Open page matched in TS while FT closes it** (pipeline_open_page_select, scenario 1). Requests: write P line 1 class
5, write Q line 1 class 5, write P line 0 class 5. The third write is in TS while the second, in FT, closes P. TS finds
P in the open page register and selects the same-page bypass, but in FT the register holds Q, so P's write is fitted
against Q's record. Rule: when a request in TS matches the open page register and the request in FT is not a write to
the same page, the open page register's record is copied into the request's own record at the end of TS. The select
of the open page register in FT is used only directly behind a write to the same page. For the bench, use classes that
make Q's record differ from P's: write P line 1 class 5, write Q line 0 class 4, write P line 0 class 3, then read
both lines of both pages (P must return classes 3 and 5).

**Request directly behind an overflowing write** (pipeline_overflow_no_replay, scenario 4). Requests: write P line 0
class 5 (5 + 4 overflows), write P line 1 class 5, read P line 0. The write of line 1 is in TS while the overflow is
decided in FT, so its page compare cannot see the repack. It selects the same-page bypass, finds the open page register
emptied, and would commit a class update outside the repack. Rule: every overflow that starts a repack replays all
younger requests, from a register one cycle later, as an overflow with the engine busy does. They then find the repack
record in TS. Expected: line 1 is written after the repack ends, and the read returns line 0 at class 5.

**Repack record selected in FT** (pipeline_repack_select, scenario 4). Requests: write P line 0 class 5 (overflow),
write P line 1 class 4, read P line 0. After the replay, the write of line 1 reaches TS in the cycle in which the
engine hands its record to the write-back register, and in FT the repack record is empty. Rule: the repack record is
taken only by the copy at the end of TS, which is enough because a page's class vector cannot change while its writes
are held. FT's select then has two sources, the open page register and the own record. For the bench, send one read of
P every cycle through the repack so that one of them meets the metadata update.

**Drain too short** (pipeline_drain_snapshot, any requests). Requests: write P line 1 class 5 (3 + 5 fits), write P
line 0 class 5 (5 + 5 overflows). When the second write overflows in FT, the first is in AD and the memory request
queue is empty, so a drain over the queue's contents ends at once. The repack reads, which outrank host requests at the
memory port, copy the old bin without the first write, and that write then lands at its old address inside the new
layout. Rule: the drain waits until every host request older than the overflowing write has been taken by the memory,
including those in AD and MQ when the overflow is decided. Expected: both lines read back at class 5 with their data.

**Repack ends between TS and FT** (pipeline_repack_flag, scenario 4). Requests: write P line 0 class 5 (overflow),
read P line 1, read P line 0. A read of P reaches TS in the last cycle of the repack, so its compare says the page is
under repack. In FT the repack has ended, the read is parked, and nothing releases it. Rule: FT acts on the TS compare
only while the repack still runs (the compare and the engine's registered active flag). Otherwise the request goes on
with the record that it copied in TS. For the bench, send reads of P every cycle across the end of the repack, and
check that each returns.

**Fit rule in FT only** (messages_rule_mismatch and pipeline_rule_mismatch). With the borrowing rule in FT and the base
rule in the repack layout: write line 0 class 0, write line 3 class 5 (pair 1 at 3 + 5). FT's rule rejects 3 + 5, the
repack starts, and the layout keeps the pair shared, so every later write to the pair repacks again. Rule: FT and the
layout call one fit function, as the specification says. For the bench, with the borrowing rule: pair at classes 4 and
3, write its first line at class 5, then write it at class 5 again. The pair must be split after the first repack and
``REPACKS`` must read 1.

**Writes released at the metadata update** (messages_write_release_at_update). Requests: write P line 0 class 5
(overflow), write P line 0 class 5 again (held), then, after the metadata update, read P line 0. If writes are released
at the update, the second write reaches the memory request queue while the read is parked as late and reissued ahead
of it, since reissues outrank host requests, so the read returns the first write. The specification's rule, writes
held until the memory port has taken the last reissued read, removes this. The same rule covers older parked reads
overtaken by a younger write to their line.

The cases that held under the specification's rules are bench cases too: scenario 1 (write P, one request to Q, write
P's buddy), scenario 2 (single writes to resident pages P, Q, R and then P, in successive cycles), scenario 3 (a miss,
a request to the victim page, and a second request to the missing page), and scenario 4 (an overflow followed in the
next cycles by a write and a read of the same page).
