Narthex-SEQ design plan
=======================

Narthex-SEQ is the job sequencer of the NR physical layer in our handset modem.
For each NR slot the L1 control processor writes one descriptor per job (an
FFT, a channel estimate, a MIMO detection or an LDPC decode, in uplink or
downlink), and each descriptor also names the jobs that must wait for it. The
sequencer holds a job until all of its predecessors have finished, issues ready
jobs earliest deadline first to the four engine classes, aborts jobs that miss
their deadline and reports the outcome of each job to the processor through a
completion queue. The block is flat, with one level (``narthex_seq``), and runs
at 850 MHz in ASAP7. It also carries the MIMO detector's LLR bus from its north
edge to its south edge. That bus has nothing to do with sequencing and only
passes through.

What can be seen at the ports and in the registers is specified in *Narthex-SEQ
interface*, which is binding. This plan explains how the block meets it, and
how the block is sized, laid out, clocked and checked.

Data flow
---------

A job takes this path through the block:

1. The descriptor arrives on ``desc_data`` and is written into the ring of its
   class and direction. There are eight rings of 256 entries.
2. The ring manager gives the descriptor the next slot of its ring. Once that
   slot is free, one of its two allocation lanes copies the job into the two
   context memories of its class and into the successor list memory, and loads
   the slot's predecessor counter.
3. When the counter reaches zero the job is ready and enters the ready window
   of its class, together with its deadline.
4. The window's order matrix picks the job with the earliest deadline. The
   issue port reads the rest of the context and offers it on ``eng_C_context``.
   From then on a deadline monitor watches the job.
5. The engine's completion comes back on ``cpl_C_data``. The release engine
   reads the job's successor list and decrements each successor's counter,
   which can make more jobs ready (step 3). A done record goes to the
   completion queue and the slot is free again.

As an example, take an uplink FFT job F and a channel estimation job E that
needs F's output. F is the first descriptor pushed into ring 0 since reset and
gets slot 0, and E is the first one in ring 2 and gets slot 128. Software
pushes F with ``succ_count`` 1 and ``succ0`` = 128, and then E with
``pred_count`` 1. F is ready as soon as it is allocated and goes out on
``eng_fft``, while E waits with a count of one. When F completes, the release
of slot 128 takes E's count to zero, E's deadline is read, and E is offered on
``eng_chest`` eight cycles after F's completion was accepted. Had F finished
before E was pushed, the release would have found slot 128 free. It would then
have been counted as an early release, and E would have been ready at
allocation.

Units
-----

The first estimate came to about 51,900 cells by unit, against the
requirements' figure of about 48,000. The table puts it beside the count of
the synthesized netlist of run 11 (two allocation lanes, ``READY_DEPTH`` 8).
Synthesis optimizes across unit borders and gives 7,475 of its cells no
unit's name. By their connections they belong mostly to the windows (1,446),
the issue ports (707), the completion queue (697), the monitors (697) and the
release engine (669), and 1,790 connect only among themselves.

.. list-table::
   :header-rows: 1
   :widths: 18 34 9 9 30

   * - Unit
     - Job
     - Estimate
     - Run 11
     - Cause of the difference
   * - ``desc_ingress``
     - Two-entry input buffer that writes its younger entry first past a
       full ring, ring select and write pointers, ``desc_ready``
     - 2,000
     - 932
     - No input register ahead of the buffer
   * - ``ring_manager``
     - Two lanes, each picks a ring whose head slot is free, reads the head
       into a two-entry buffer and allocates one job per cycle
     - 4,500
     - 2,297
     - The context and list writes go straight on to their write buffers,
       which the estimate had counted here
   * - ``scoreboard``
     - 512 slots with state and 3-bit counter, two release ports and two
       allocation ports
     - 14,500
     - 18,674
     - Four lookups of the 512 slot words, each forwarding four pending
       writes (the hazards of the release pipeline), where the estimate had
       three lookups and no forwarding
   * - ``release_engine``
     - Arbitrates completions and aborts, reads successor lists, queues
       successor words and packs two releases per cycle
     - 3,500
     - 5,602
     - List write queues of six 57-bit words per bank, searched by every list
       read
   * - ``ready_window`` (x4)
     - ``READY_DEPTH`` entries with an order matrix, deadline fetch, refill
       from the 128-bit ready mask by a rotating search
     - 15,500
     - 12,276
     - Depth 8 in place of 16, partly spent on the rotating mask search
   * - ``issue_port`` (x4)
     - High context read, output register and skid buffer of the 128-bit
       context
     - 3,600
     - 6,203
     - Two 128-bit context registers per class, and the context write
       buffer
   * - ``deadline_monitors``
     - 16 monitors and abort selection
     - 3,000
     - 3,879
     - Slot, generation and successor flag kept per monitor
   * - ``completion_queue``
     - Record arbitration, staging and head buffers, two banks of three
       records a word
     - 1,800
     - 3,801
     - A 24-entry staging buffer and a six-entry head buffer, and record
       reservations for six sources
   * - ``cfg_ring_node``, ``cfg_regs``
     - Ring node on ``ring_clk``, handshake crossing, configuration and
       status registers
     - 2,500
     - 1,110
     - Fewer registers than estimated
   * - ``timebase_sync``
     - Gray synchronizers and conversion to binary
     - 150
     - 146
     -
   * - ``llr_feedthrough``
     - Three stations of 257 flops
     - 800
     - 1,285
     - The scan flops have only QN, so stations carry inverters
   * - Wrappers
     - SRAM wrappers, clock gates, synchronizers
     - 0
     - 323
     - Not estimated
   * - No unit
     - Logic that synthesis optimized across unit borders
     - 0
     - 7,475
     - See above
   * - Total
     -
     - 51,900
     - 64,015
     - 23% over the estimate

Clock gates, synchronizers, reset synchronizers and the three memory types sit
behind wrappers (``clock_gate``, ``sync_cell``, ``reset_sync``, ``sram_ring``,
``sram_context``, ``sram_list``), and a change of cell or macro touches only
its wrapper.

The ready windows were expected to move the size most, at about 1,000 cells
per step of ``READY_DEPTH``. The first synthesis came to 68,817 cells at depth
16 (run 01), and depth 8, the smallest that the requirements accept, came to
62,263 (run 04). The block therefore stays above the estimate of about 48,000
at any accepted depth. The ceiling in the specification's limits is 96,000
placed cells.

Cells after layout
^^^^^^^^^^^^^^^^^^

The layout adds cells to the netlist. Counted by ``scripts/cell_census.py`` on
the final layout of run 19, which has the same netlist as run 11:

================================== =========
Cells                              Count
================================== =========
Synthesized                        64,015
Removed or merged by repair        -1,486
Timing repair (resizing, buffers)  7,616
Hold buffers                       5,088
Port buffers                       1,344
Clock tree                         714
Scan enable tree                   277
Slew and load repair               98
Logic cells in the final layout    77,666
Spare cells (40 clusters)          800
Tie cells of the spares            80
Tie cells                          273
Tap and end cap cells              7,046
Fill and decap cells               643,028
================================== =========

The sign-off placement count (78,819) is the logic cells, the spare cells and
their ties, and the tie cells. Taps, end caps and fill are physical-only cells
and are not counted.

Memories
--------

All macros are single ported, and the accesses per job form a bandwidth budget.

===================== ===================== ===== ============== ====================== ============================================
Use                   Macro                 Count Size (um)      Address                Accesses per job
===================== ===================== ===== ============== ====================== ============================================
Descriptor rings      ``fakeram_256x128``   8     16.72 x 84.0   ring position          one write, one read
Context, low half     ``fakeram7_128x64``   4     16.72 x 21.6   slot within class      one write, at most one deadline read
Context, high half    ``fakeram7_128x64``   4     16.72 x 21.6   slot within class      one write, one issue read
Successor lists       ``fakeram_256x64``    2     16.72 x 42.0   ``slot[8:1]``          one queued write, one read (with successors)
Completion queue      ``fakeram_256x64``    2     16.72 x 42.0   word of three records  a third of a write and a read (none on cut-through)
===================== ===================== ===== ============== ====================== ============================================

The low context half holds only the deadline, and the high half holds the
descriptor's ``params`` and the successor count. A job that is ready at
allocation goes to its window with the deadline from the descriptor. A job that
waited takes one deadline read, either at the zero detection when it goes
straight to the window or at refill when it was marked in the ready mask, and
never both. Each half therefore sees two accesses per job, and one class
sustains one job in two cycles. With the work spread over the four classes,
each class averages a quarter of a job per cycle and each half is about 50%
busy. A class can still issue one job per cycle in a burst, because the issue
reads only the high half.

Reads of a context half always go first. An allocation's context write goes
into a two-entry write buffer in front of each half, which writes to the macro
in a cycle without a read, and a read of a slot whose write is still buffered
is answered from the buffer. A lane allocates a job only while both buffers of
its class have room, so a deadline, refill or issue read never waits for an
allocation.

A descriptor ring also sees a write and a read per job and sustains one job in
two cycles. The eight rings together could take four jobs per cycle, against
the one per cycle that the input link delivers, and the two allocation lanes
read two heads per cycle. A write to a ring goes ahead of a head read of the
same ring, because ``desc_ready`` may fall only while the input buffer holds two
descriptors that cannot be written. The buffer writes its older entry first,
and its younger one first when the older one's ring is full and the younger
one's ring differs and has room, so a full ring holds up only its own
descriptors and the order within each ring is kept. The head of a ring that is
written in every cycle is therefore read only when the writes pause or the ring
is full.

The successor lists are interleaved by ``slot[0]``. A job with successors costs
one list write at allocation and one read at completion, and the has-successors
flag keeps leaf jobs away from the banks. With three jobs in four carrying
successors at one job per cycle, the two banks see 0.75 writes and 0.75 reads
per cycle, which is 1.5 accesses on two banks or about 75% each. Since a list
is needed only at completion, its write waits in a small queue for the bank
that the cycle's read leaves free. The two release ports run at the same 75%,
with 1.5 successors per job on average over two ports.

The completion queue keeps three records of 21 bits in each memory word and
interleaves its banks by word, so a stored record costs a third of a write and
a third of a read. A record that finds the queue empty cuts through to the port
without touching a bank.

The workload run of run 11 measured the load on each macro. The table gives the share of
cycles in which each macro's chip enable was high, taken from sign-off's
activity of that run over all of its 313,000 cycles, with the gaps between its
windows. The plan's figures are for one job per cycle.

=========================== ============================ ============ =============
Macro                       Plan                         Enabled      Writing
=========================== ============================ ============ =============
Each descriptor ring        25%                          24.9%        12.4%
Each high context half      about 50%                    49.8%
Each low context half       about 50%                    about 41%
Successor list banks        50% (standard mix), 75%      53.7%, 54.0%
                            (heaviest mix)
Each completion queue bank  33% less the cut-through     32.2%        16.1%
=========================== ============================ ============ =============

The low halves stay under 50% because a job that is ready at allocation takes
no deadline read. The list banks lie between the two mixes, since one window in
six runs the heaviest mix. The queue banks came within a point of 33%, so
nearly every record went through a bank. At one job per cycle the port is
fully loaded and the queue is seldom empty, and cut-through is rare under this
workload.

The macro Liberty is typical only. It gives 218 ps from clock to output and 50
ps of setup and hold on each input. Sign-off derates instances that have only a
typical view by 10%, and we plan with an access of 240 ps and 55 ps of setup.
All figures in this plan that rest on these numbers are estimates. The kit has
no simulation model for ``fakeram7_128x64``, and the project keeps one with a
registered read like the kit's other models.

Normal operation
----------------

Allocation
^^^^^^^^^^

Slots are allocated in a fixed order, ``r*64 + (n mod 64)`` for the n-th
descriptor of ring r, and software therefore knows the slot of each job when it
builds the graph (*Narthex-SEQ interface*, Slot allocation). Each class owns
128 slots and each ring 64 of them.

The ring manager has two allocation lanes. Lane 0 serves rings 0 to 3 (FFT and
channel estimation) and lane 1 serves rings 4 to 7 (MIMO detection and LDPC).
Each lane looks at the heads of its four rings and picks, in rotating order, a
ring whose head slot is free and whose class's context buffers have room. That
check only chooses a ring, since the room can be gone two cycles later. The
lane reads the head descriptor into a two-entry buffer, and from there
allocates one job per cycle from the older entry. A job that waits there for a
list bank holds up the one behind it, but under the stated ring mix each lane
carries half the jobs at twice that rate, so it catches up afterwards. For
each job allocated, the lane writes both context halves of
its class, queues the successor list write, and loads the counter through its
own allocation port of the scoreboard with ``pred_count`` minus the early
releases already counted in the
slot. The block can therefore allocate two jobs per cycle, always of different
classes, against descriptors that arrive at one per cycle. The spare capacity
lets allocation catch up after a burst in which a lane waited for a slot, a
context half or room in the completion queue. At exactly one allocation per
cycle every lost cycle would be lost for good, and the backlog in the rings
would grow over a long run.

The two lanes share three resources. When the list queues or the record room
have room for one of the two jobs only, the lanes take turns, and the lane that
lost the last such turn goes first (lane 0 after a core reset). The lane that
goes first needs room for one record and one list write. The other then needs
room for two records, and for two list writes when both go to one bank:

============================ ==============================================================
Resource                     Rule
============================ ==============================================================
Successor list queue         Each bank's queue of six words takes two writes in a cycle.
                             When both jobs have successors in one bank, the lane that goes
                             second waits unless the queue has room for two
Record reservation           Each allocation reserves a record (for a possible count error)
                             and gives it back a cycle later if none is found. Allocations
                             go on only while 8 records are free, or 9 for both lanes, and
                             while the staging buffer has room for one or for both
Scoreboard                   Two allocation ports. The two slots always differ because they
                             lie in different rings. Each allocation's lookup sees the
                             releases of the same cycle and every update still waiting to be
                             written, from both release ports and both allocation ports
============================ ==============================================================

A lane therefore loses a cycle only in a cycle in which the other allocates
and the shared room is down to one job. It then goes first until it has
allocated, so a lane that loses a turn allocates in the next cycle in which it
could allocate alone. The two lanes write different classes, so their context
writes never meet. A count error found at each of two allocations in one cycle
gives two records, in lane order.

Releases and the counters
^^^^^^^^^^^^^^^^^^^^^^^^^

Completions and aborts of all classes share one release pipeline, which reads
at most one successor list per cycle. The list comes out as a successor word,
and the words wait in a queue that packs two releases per cycle across jobs, so
a job with one successor and a job with three share cycles instead of taking
two each. Leaf completions skip the list read and the queue. The scoreboard
applies both releases of a cycle. The counter update (decode, decrement and
zero detect) takes one cycle, as the requirements fix it, and the decrement
lines fan out to all 512 counters. The scoreboard is therefore placed as one
compact region.

Issue
^^^^^

Each class has a ready window of ``READY_DEPTH`` entries, each holding a slot
and its deadline. ``READY_DEPTH`` is 8, the depth that comes nearest the
planned size (run 04). In place of the plan's two-stage comparator tree, the
window keeps the order of its entries in flops: each insert compares the new
deadline with every stored one, and the results sit in one triangle of an
order matrix (28 flops at a depth of 8). The pick is then a check of each row,
made from flops in one cycle, so back-to-back issue in one class is correct and
a job picked in one cycle is never picked again in the next. A class issues
when its issue enable is set, its engine port can take the job and a deadline
monitor is handed to it. The issue port reads the high context half and builds
the context from it, the slot, the deadline, the issue time and the tag. Its
skid buffer lets ``eng_C_ready`` go straight into a register.

Deadline monitors
^^^^^^^^^^^^^^^^^

Sixteen monitors form one pool, with two reserved for each class and eight
shared. A class takes a reserved monitor first, and at most two shared monitors
are handed out per cycle, to the classes that need one in rotating order. The
tag of an issued job is the index of its monitor and that monitor's generation
count. Each monitor compares its job's deadline with the core timebase in each
cycle. Deadlines are 24 bits and are compared modulo 2^24. Software keeps each
live deadline within 2^22 ticks of the timebase. Any two live deadlines then
lie within 2^23 of each other, and the modular comparison orders them
correctly.

Completion queue
^^^^^^^^^^^^^^^^

Done, drop, late and error records meet at the queue's arbiter and collect in
a staging buffer. While the banks are empty they go straight on to a small head
buffer at the port. Beyond a few staged records they spill to the two banks,
three records of 21 bits (kind, slot, and tag or source) to a memory word, so
that one write and one read per job leave the banks room to spare. The time and
sequence number are added as a record reaches the head. Every completion,
abort, release and allocation reserves its record before it is taken, so the
queue never holds more than 512 records plus the one offered. When it is full,
``cpl_C_ready`` goes low and aborts and errors wait. No record is lost.

The margins follow from the most records that one cycle can bring. A cycle can
stage six records (two events, two release errors and a count error from each
lane), and work already started when the staging buffer's room flag falls
brings at most six, four and two more over the next cycles, plus one for each
allocation of that cycle. The 24-entry staging buffer therefore takes new work
while at most 11 entries are in use, or 10 when both lanes allocate. In the
same way, aborts, releases and allocations go on while 8 places of the queue
are free (four completions, an abort, two releases and an allocation), or 9
when both lanes allocate.

The staging limits count no record leaving the buffer in those cycles. In
fact the banks take three records in every cycle but one, in which a read of
the same bank holds the write back, and reads cannot do that twice in a row.
The most records ever staged is therefore 19, and the last five entries are
spare. A proof of the unit (``make formal``) shows that 19 is reached and never
exceeded, with the work before the queue allowed more than the block gives
it. With either limit one higher the worst case is 20 and the proof fails. The
queue's places have no such slack. The unit bench (``completion_margin_tb``)
fills the queue to every level from 12 down to 5 free places and offers all
of the work above in one cycle. At 9 free places both lanes fill the queue
exactly, and at 8 one lane does. With either margin one looser the queue
would hold 514 records, and the run fails.

Throughput
----------

Dispatch peaks at four jobs per cycle, one per class, and sustains one job per
cycle, which is the rate at which descriptors arrive.

The monitors set the other bound. A job holds its monitor from the cycle it is
picked until its completion is accepted, when the completion is checked
against the monitor that its tag names and frees it at the next edge (when its
class has no older completion waiting and the queue has 64 records free). That is
about three cycles more than its time from issue to completion. At one job per cycle, sixteen monitors
allow a mean hold of 16 cycles (Little's law). The engines must therefore
answer in a mean of at most 14 cycles from issue to completion. One class can
hold at most ten monitors, its two reserved ones and the eight shared ones, so
the others always keep two each.

Sustained dispatch is specified for the following workload, which the workload
run drives:

============================ ================================================================
Item                         Workload
============================ ================================================================
Descriptors                  Offered in every cycle. Each descriptor's ring is drawn at
                             random from the eight, so each lane takes half the jobs on
                             average
Engines                      Always ready. Each completion arrives 6 to 14 cycles after its
                             issue, drawn evenly, a mean of 10
Successors, standard mix     Half of the jobs are leaves, the others name 1 to 4 successors
Successors, heaviest mix     A quarter of the jobs are leaves, the others name 1 to 3
                             successors, 1.5 per job on average. This leaves the release
                             ports and the list banks a quarter free
Successor reach              A successor is a job pushed 4 to 40 jobs after its predecessor,
                             into a slot whose previous record has been read
Chain depth                  No job has a chain of more than eight jobs ahead of it
Processor                    ``cq_ready`` high in every cycle
Deadlines                    Far enough ahead that no job is aborted
============================ ================================================================

The run measures the standard mix on five seeds and the heaviest mix on its
own seed, each over a window of 50,000 cycles after 2,000 cycles of warm-up,
and prints the successors named per job for each. The backlog is the number of
jobs accepted at ``desc_ready`` and not yet issued. For each window the rate is
the jobs issued in it plus the growth of the backlog from its first to its last
cycle, times 1,000 over the window's length, rounded down. The jobs in flight
at the window's ends therefore cannot move it, and a shortfall is never
rounded up. The run prints ``FIGURE jobs_per_kcycle N``, the least rate over
the six windows, and the goal is 1,000. Since descriptors arrive at one per
cycle, the rate alone cannot show a backlog that grows. The run therefore also
fails when, in any window, the backlog grows by more than *Narthex-SEQ
interface*, Latency, allows.

The chain depth is part of the workload and not a limit of the block. A step
along a chain of dependent jobs takes about 18 cycles (10 in the engine and 8
from completion to issue), while successors are pushed 22 jobs apart on
average and sometimes only 4. At 1.5 successors per job an unbounded chain
therefore falls further behind its pushes with every step, its jobs hold their
slots ever longer, and the backlog grows whatever the block does. An NR slot's
jobs form short chains (FFT, channel estimate, detection, decode), well within
eight.

The completion queue's port is the one stage without spare capacity. Every job
writes exactly one record and the port moves one record per cycle, so at one
job per cycle the port is fully loaded, and the number of records waiting
behaves like a random walk without drift. It is absorbed by the queue's 513
places, but a run long enough for the walk to reach them would hold off
completions. The workload run prints the most records waiting in each window.

Completion to issue
-------------------

The requirements allow at most 10 cycles from a completion at the engine port
to the issue of a freed successor when nothing contends. Here is the path for
the first pair of releases, counted from the edge at which the completion is
accepted:

===== ================================================================================
Cycle Step
===== ================================================================================
0     Completion in the port register
1     Release arbitration and successor list read
2     Successor word registered, counters looked up
3     Counter update, deadline read for a count that reaches zero
4     Deadline at hand, entry and order matrix written
5     Entry valid and picked from the order matrix, a monitor requested
6     Monitor taken, the job leaves the window
7     High context read
8     Context in the output register, ``eng_C_valid`` high
===== ================================================================================

A class issues one job per cycle, so six successors in one class could not all
issue within 10 cycles (the sixth would be offered at cycle 13). We therefore
read the bound as applying to the first freed successor of each class and to
the last pair of a six-successor release spread over the classes. The release
ports handle two successors per cycle, so the last pair comes two cycles after
the first, and the first pair must be offered by cycle 8. For example, a job
whose successors lie in FFT and channel estimation, then MIMO and LDPC, then
FFT and channel estimation again, has its last two successors offered at cycle
10, when the FFT and channel estimation ports are free again after issuing the
first pair at cycle 8.

The latency run prints ``FIGURE release_latency_max N`` (at most 10). The LLR
run prints ``FIGURE llr_latency N`` (exactly 3).

Special cases
-------------

Early releases and count errors
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Because software names successors by slot, a release can reach a slot that is
still free. The counter keeps such early releases (modulo 8) and the allocation
subtracts them. More early releases than ``pred_count`` make the job ready at
once with a count error record. A release to a slot that is ready, running or
aborted is a release error. It is recorded and counted, and the slot is left
unchanged. The two push rules of *Narthex-SEQ interface*, Software rules, keep
correct software away from both errors.

Hazards in the release pipeline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The pipeline reads state that it writes a few cycles later, and three cases
need care.

Counter lookup. The zero detection at cycle 2 decides whether a deadline read
is made, but the counter it looks at may still change. It must see all older
updates still in flight, the other release port in the same cycle and an
allocation of the same slot. For example, if two successor words one cycle
apart both name slot 200 with a count of two, the second lookup sees the first
update and finds zero. Each job that becomes ready gets one deadline read and
one window insert, and no more.

List read against a queued write. A job with successors can be allocated, issue
and complete while its list write still waits for its bank. Each list read is
therefore compared with the queued writes, and a matching entry is forwarded
(the newest one for that slot). Without this the read would return the previous
occupant's list.

Abort against completion. An expired monitor only requests an abort. The slot
becomes aborted when the abort wins the release pipeline and reads the
successor list. A completion processed before that is an ordinary completion,
with a done record, and it cancels the pending abort. When both arrive in one
cycle, the completion goes first. Otherwise a late completion could free the
slot before the abort had released its successors, and the abort would then
release the list of the slot's next occupant.

Full window
^^^^^^^^^^^

A job that becomes ready while its window is full is marked in the class's
128-bit ready mask instead. While the mask is not empty, newly ready jobs of
the class are marked there too, and cannot overtake the jobs already waiting.
The window finds its next refill in the mask as soon as no job that it found
earlier waits to enter, searching from the slot after the last one found, or
from the class's first slot after a core reset. It takes that job out of the
mask and holds it until the window has room, and then brings it in with a
deadline read. A job marked after the search waits for the next round, and a
marked job therefore enters the window within 128 refills. A lowest-slot
search would let uplink slots of a class (the lower 64) starve its downlink
slots. Releases and allocations never wait for window space, and an engine that
holds its ready low stops only that class.

Aborts and late completions
^^^^^^^^^^^^^^^^^^^^^^^^^^^

When an abort is processed, a drop record is written and the successors are
released as a completion would release them. The aborted job keeps its monitor,
and with it its tag, until the engine's completion arrives. That completion is
checked against the monitor its tag names, writes a late record and frees the
slot and the monitor. No tag is stored per slot. A completion whose monitor is
held by another slot, or by a later generation, is a protocol error
(*Narthex-SEQ interface*, Completion word).

Resets
^^^^^^

A reset of one domain alone is specified in *Narthex-SEQ interface*, Resets. In
short, a core reset drops all jobs and clears the core, and a ring reset clears
only the ring node, whose forwarding register keeps passing words. The LLR
feedthrough passes data through either reset.

Clocks, resets and modes
------------------------

======== ===================== ================= =====================================
Clock    Functional period     Shift period      Reaches
======== ===================== ================= =====================================
core_clk 1,176 ps (850 MHz),   10 ns             everything but the ring node
         1,052 ps (950 MHz)
ring_clk 5,000 ps              10 ns             the ring node, asynchronous to core
======== ===================== ================= =====================================

The block is sold in two speed grades, which differ only in the core clock's
functional period and the port budgets that follow it (Speed grades below).

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks in both
modes. Timing is signed off at SS (0.63 V, 100 C) and FF with OCV. On run 24
(release 1.3) sign-off found a worst setup slack of +90.8 ps at 850 MHz and
+28.8 ps at 950 MHz (SS, ``func``, from ``cpl_mimo_valid`` at both) and a
worst hold slack of +11.2 ps (FF, ``func``, a scan link in the scoreboard).
The slack of every path through a macro is an estimate.

Each reset pin goes through ``reset_sync`` in its own domain, for assertion as
well as release. The reset that the logic sees therefore changes only after an
edge of its clock. The synchronized reset gates the port handshakes
(``desc_ready``, the four ``cpl_C_ready``, the four ``eng_C_valid`` and
``cq_valid``) straight from its flop, and these ports are low from the edge at
which it rises. It is also the synchronous reset of the logic, which clears at
the next edge. Outputs thus change only after clock edges, and no neighbor sees
a handshake fall in the middle of a cycle. No other flop has an asynchronous
reset, because no ASAP7 scan flop offers one. While a domain is in reset, its
clock gates are forced open to let the synchronous reset reach the flops behind
them. Both clocks must run while a reset is asserted.

There are two modes, ``func`` and ``shift``, and the constraint files and
limits use these names:

====== ============= ============= =================================================
Mode   ``test_mode`` ``scan_en``   Clocks
====== ============= ============= =================================================
func   0             0             core_clk at 850 or 950 MHz, ring_clk at 200 MHz
shift  1             1             both at 100 MHz from the tester
====== ============= ============= =================================================

Both pins are held by case analysis. In ``shift`` the resets come straight from
their pins and all clock gates are open. No scan chain mixes the two domains,
and no shift path crosses between clocks.

Crossings
^^^^^^^^^

================= =================================== ================================================
Crossing          How                                 Constraint
================= =================================== ================================================
Register ring     Four-phase request and acknowledge  Held data and handshake bounded by one core
                  through ``sync_cell``, request and  period
                  response fields held stable, each
                  sampled into one register
Timebase          Gray code, each bit through its     ``time_gray`` to the first stage bounded by one
                  own two-flop synchronizer           core period
Resets            ``reset_sync`` in each domain, the  Pin to the first stage bounded by one period of
                  core reset state into the ring      the capturing clock
                  node through ``sync_cell``
================= =================================== ================================================

The timebase advances at most once in two core cycles (2,352 ps). Bounding its
paths to one core period keeps the spread between bits well under that. Each
sample then sees at most one bit in transition and the core reads the old or
the new count. The ring node answers a request for the core with status reset
while it sees the core in reset. These bounds, together with the removal of the
hold checks on the same asynchronous paths, are the block's only timing
exceptions.

On the register ring the node loads its request registers only as the request
rises, and the core changes its response status and data only when it answers,
so each side samples stable fields once its synchronizer shows the other
side's handshake. The exception is a core reset that overtakes a request. After
the reset the core answers that request again with status reset, which changes
one status bit, and the node may still be sampling under the acknowledge that
it saw before the reset. The node therefore samples the response status once,
into its status flops, and captures the response data into a register of its
own at every capture. At the send the captured status chooses between that
register and the request's data field, so an ok answer carries the core's data
and any other answer the request's data unchanged, whichever value of the bit
was caught. A second sample of the status, to enable the data capture, could
disagree with the first.

Port budgets
------------

Each budget is the part of the cycle taken outside the block, and it applies to
both directions of a link (``desc_ready`` has 530 ps like ``desc_data``). The
budgets count from the mean clock arrival at our registers, and our insertion
delay does not eat into them. What is left inside is the period less the budget
and the 35 ps of uncertainty. It has to cover our clock-to-output or setup and
the wire to the pin.

=================== ============================== ====== ============ =================================
Link                Ports                          Budget Left inside  Counted from
=================== ============================== ====== ============ =================================
Descriptors         ``desc_*``                     530 ps 611 ps       mean clock arrival
Engine ports        ``eng_C_*``                    470 ps 671 ps       mean clock arrival
Engine completions  ``cpl_C_*``                    590 ps 551 ps       mean clock arrival
Completion queue    ``cq_*``                       530 ps 611 ps       mean clock arrival
LLR in              ``llr_in_*``                   470 ps 671 ps + L   clock pin
LLR out             ``llr_out_*``                  470 ps 671 ps - L   clock pin
Register ring       ``cfg_*`` (5,000 ps period)    2.5 ns 2,465 ps     mean clock arrival
=================== ============================== ====== ============ =================================

The neighbors time the LLR bus against our clock pin and assume that our
insertion delay L stays within 350 ps. At the input, a late capture clock only
helps setup, but data may arrive at the pin as early as the clock edge, so each
input needs about L plus 8 ps of delay before its station-1 flop to meet hold.
At the output, the launch comes L after the pin edge, so station 3 has 421 ps
to the pin at our aim of 250 ps and 321 ps at the cap. Station 3 is therefore
placed close to the south edge.

Each port is assumed to be driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5
fF, because the requirements give no figures for the neighbors.

Speed grades
^^^^^^^^^^^^

One layout is closed at 950 MHz (1,052 ps) and signed off twice from the same
database: as ``narthex_seq`` at 850 MHz and as ``narthex_seq_950`` at
950 MHz. Uncertainty (35 ps setup, 8 ps hold), the 5% OCV, the corners, the
ring clock at 200 MHz and scan shift at 100 MHz are the same in both. The
850 MHz budgets are 45%, 40% and 50% of the period to within 2 ps, and the
950 MHz grade keeps these shares, each figure scaled by 1,052/1,176 and rounded
up to the picosecond. The neighbors close their ends to the same shares of the
shorter period.

=================== ================================ ======= =======
Link                Ports                            850 MHz 950 MHz
=================== ================================ ======= =======
Descriptors, queue  ``desc_*``, ``cq_*``             530 ps  475 ps
Engine ports, LLR   ``eng_C_*``, ``llr_*``           470 ps  421 ps
Engine completions  ``cpl_C_*``                      590 ps  528 ps
Register ring       ``cfg_*`` (ring clock)           2.5 ns  2.5 ns
=================== ================================ ======= =======

Each grade has its own functional constraints (``constraints/func.sdc`` and
``constraints/func_950.sdc``). The bounds that they state as one core period
(the timebase, the core reset and the register ring's crossings) and the scan
ports' functional budget of half a period move with the grade. Every other
target holds at both grades. The macro power that the IR analysis adds scales
with the clock (3.36, 1.68 and 1.12 mW at 950 MHz). No register is added for
the faster grade: completion to issue keeps its 10 cycles, the counter update
one and the LLR bus three stations, and the RTL is that of release 1.2.

Floorplan
---------

Size
^^^^

The plan column sizes the outline from the cell estimate. The run 11 column
puts the synthesized netlist of run 11 in the outline as built.

============================================== ============== ==============
Item                                           Plan (um2)     Run 11 (um2)
============================================== ============== ==============
Standard cells                                 about 6,500    7,866
                                               (about 48,000
                                               at 0.135 um2)
8 x ``fakeram_256x128`` (16.72 x 84.0)         11,236         11,236
4 x ``fakeram_256x64`` (16.72 x 42.0)          2,809          2,809
8 x ``fakeram7_128x64`` (16.72 x 21.6)         2,889          2,889
Cells and macros                               about 23,400   24,800
Core                                           about 45,000   49,030
                                               at 52%
============================================== ============== ==============

An outline twice as tall as it is wide then gives about 150 by 300 um. The
cells fill about a quarter of the area outside the macros, which leaves room
for the macro channels, the hold buffers and the LLR stations.

The outline was fixed at RTL freeze (run 08), from that netlist's 8,549 um2
of cells at 52% and rounded up to whole sites across and to the 2.16 um macro
grid upward. It is 156.546 by 313.2 um and stays fixed when the netlist
changes. The floorplan stage stops when the starting utilization leaves 45 to
60%. Utilization of run 11 by stage:

=================== =========== ==================================================
Stage               Utilization Cells added
=================== =========== ==================================================
Synthesis           50.6%       Synthesized cells and macros (the starting
                                utilization)
Floorplan           53.1%       Scan flops in place of plain ones, tap cells,
                                spare cells
Final (sign-off)    55.6%       Repair, hold, port and clock buffers (10,018 um2
                                of cells in all, run 19)
=================== =========== ==================================================

The core stands two rows (0.54 um) inside the die at the north and south
edges, so that the edge rows' cells, rails and grid vias stay inside the
outline. The core is 156.546 by 312.12 um (48,861 um2).

Regions
^^^^^^^

The data flows from west to east, and the LLR bus runs north to south over the
whole block on M5 and M7, which the macros (obstructions up to M4) leave free.
The ring macros are 84 um tall. Each band therefore takes about 90 um, and the
centre keeps about 133 um.

=========================== ====================================================================
Region                      Contents
=========================== ====================================================================
North band (about 90 um)    Rings 0 to 3 (FFT and channel estimation) in two back-to-back
                            pairs with their ring logic in the channels, LLR station 1
South band (about 90 um)    Rings 4 to 7 (MIMO and LDPC), arranged alike, LLR station 3
Centre west                 Descriptor ingress, completion queue macros and output, ring node,
                            timebase and reset synchronizers
Centre                      Ring manager, scoreboard, release engine with the two successor
                            macros, deadline monitors, LLR station 2
Centre east                 Ready windows and their order matrices
East edge                   Context macros in two back-to-back columns, classes from FFT in the
                            north to LDPC in the south, and the issue ports and completion
                            registers in the channel beside their pins
=========================== ====================================================================

Each macro has all its pins on one edge, on M4. Macros are kept at R0 or MY and
flipped so that the pin edge faces the logic that uses it, with a channel of at
least 10 um on that side. The backs of a back-to-back pair have no pins and sit
side by side. In the context columns the low halves face west, toward the ready
windows and the deadline reads, and the high halves face east, toward the issue
ports.

Pins
^^^^

====== ===== =====================================================================
Side   Pins  Contents
====== ===== =====================================================================
West   324   Descriptors, completion queue, register ring, timebase, scan, clocks
             and resets
East   592   Engine ports and completions, grouped by class
North  257   ``llr_in_valid``, ``llr_in_data``
South  257   ``llr_out_valid``, ``llr_out_data``
====== ===== =====================================================================

The east pins are grouped by class in the order ``fft``, ``chest``, ``mimo``,
``ldpc`` from north to south, about 77 um per class, in the same order as the
rings and the context macros. ``core_clk`` sits near the middle of the west
edge, which halves the longest run of the tree. Pins are spread evenly along
their edges, on M4 at the west and east and on M7 at the north and south. Each
LLR bit has the same x on the north and south edges, and the bus runs straight
through.

Routing
^^^^^^^

Signals route on M1 to M7. Even on one layer the LLR bus would take only 8% of
the M5 tracks (3,261 across the 156.5 um width at 48 nm pitch) or 11% of the M7
tracks (2,446 at 64 nm). To leave the bus room, the M5 power straps are kept
narrower than the M6 ones (0.12 um against 0.288 um, both at a 5.4 um pitch),
and M7 carries no supply. The bus's three stations sit in rows across the bands
and the centre, and each leg between them is about 100 um long with a whole
cycle to cross it.

Clock plan
----------

The core tree starts at ``core_clk`` and reaches the flops and the 20 macro
clock pins. We aim at 250 ps of insertion against the 350 ps cap and keep the
skew within 80 ps with the macro clock pins counted. Each picosecond of
insertion costs hold delay on the 257 LLR inputs. With HB4xp67 at about 40 ps
and 0.10 um2 at the fast corner, that is about 0.65 um2 per picosecond, so the
100 ps between our aim and the cap would cost about 65 um2 of hold buffers. The
tree is wired on M4 to M7, with its long vertical runs on M5, to keep its wire
fast.

The macro clock pins join the register tree and may be clocked up to 30 ps
early, inside the skew limit, because their paths have time to spare. With the
macro clock 30 ps early and the derated macro figures, the paths keep these
estimates:

==================== ========================== =====================================
Path                 Arithmetic (ps)            Left
==================== ========================== =====================================
Macro read to flop   1,176 + 30 - 35 - 240      931 ps less the flop's setup
Flop to macro write  1,176 - 30 - 35 - 55       1,056 ps less the clock-to-output
==================== ========================== =====================================

Clocking the macros up to 30 ps early takes as much off the 50 ps hold need of
their 1,984 inputs.

Clock gates cover the ready windows, the monitors, the issue ports, the queue
staging and the ring node, and never the LLR stations. The gated branches are
balanced with the rest of the tree. The ring tree is small and separate, and is
balanced by itself.

The tree is built with the placement regions lifted, so that its buffers go
where they balance it. The scoreboard's region covers the core's centre, and
with it in place the tree builder set the trunk buffer and the scoreboard's
leaf buffers on the region's edges, 25 to 40 um from their aim, which cost 20
ps of skew in release 1.1 (run 17). Each buffer that lands inside a region
then joins it. The SRAM clock buffers stand 2.8 um from the pin, clear of the
macro's 2 um halo.

The clock report of run 24 measures the trees on the routed layout with the
hand-off parasitics and the 5% derate. Insertion runs from the earliest early
arrival to the latest late one, and the other arrivals are taken midway between
early and late (ps):

================================= ================ ================ =======
Figure                            SS               FF               Limit
================================= ================ ================ =======
Core insertion, all 11,410 sinks  177.6 to 241.5   116.8 to 158.7   350
Core skew, macro pins counted     33.1             22.9             80
Mean register arrival             206.3            135.6
Macro clock pins (estimate)       207.1 to 225.0   133.0 to 148.7
Ring insertion, all 97 sinks      94.8 to 114.7    58.3 to 69.9
================================= ================ ================ =======

The skew was 41.8 ps at SS in release 1.0 (run 12), 61.4 ps in release 1.1
(run 14) and 33.5 ps in release 1.2 (run 19). In 1.2 the latest sinks were
the four ring memories of the north band, whose clock pins lie 70 to 100 um
from any leaf buffer; in 1.3 the latest is a monitor register
(``u_monitors.deadline[116]``). Insertion and skew by
sink group are listed in *Narthex-SEQ integration notes*, Clock report.

The tree aims each macro clock pin 10 ps ahead of the mean register arrival,
well inside the 30 ps allowed. On run 19 the pins landed between 2.1 ps ahead
of the mean and 24.2 ps behind it at SS, and on run 24 between 0.8 and
18.7 ps behind it (estimates), so the early clock takes
nothing off the macros' hold need, and their hold buffers cover it.

Power plan
----------

The follow-pin rails run on M1 and M2 and the straps on M5 and M6. Each macro's
M4 straps are tied to the M5 straps above it. The grid is sized for a static
drop within 3% on each rail, with the macros at 3 mW per ``fakeram_256x128``,
1.5 mW per ``fakeram_256x64`` and 1 mW per ``fakeram7_128x64`` (38 mW in all)
and the cells at the power that the workload run's activity gives. The sign-off
IR analysis measures it.

On run 24 (release 1.3) sign-off found a static drop of 0.52% (3.65 mV) at
850 MHz and 0.58% (4.08 mV) at 950 MHz, against 0.49% on run 19 and 0.69% on
run 14. Its power analysis, at the typical corner with the activity of the
workload run, gives 113.8 mW at 850 MHz and 126.9 mW at 950 MHz. At 850 MHz,
86.8 mW is the macros (the 38 mW above and 48.8 mW from their Liberty),
5.1 mW the clock and 2.8 mW leakage. At 950 MHz the macro power of the IR
analysis scales with the clock (42.56 mW). The macro power is an estimate,
and so are the total and the drop (run 22 traces both).

RVT is the main flavor. Synthesis and the closure stages use all three, and
SLVT goes only where a path needs it and is kept to 25% of the cells
(Closure in three flavours below). Up to release 1.5 the layout was closed in
LVT and SLVT: closing at 950 MHz took the SLVT share to 13.02% on run 24
(10,379 of 79,716 cells). The layout of run 33 holds 7.93% SLVT, 15.48% LVT
and 76.59% RVT.

Leakage recovery (release 1.4)
------------------------------

In a handset the block idles much of the time at temperature, so the chip team
budgets standby leakage at the hot corner, SS at 0.63 V and 100 C. There the
kit's cells leak about six to seven times more for each step down in threshold
(each cell's state-independent leakage, the ``leakage_power`` groups without a
``when`` condition: INVx2 1.41 nW in RVT, 9.66 nW in LVT and 61.40 nW in SLVT;
SDFHx1 3.71, 25.34 and 161.62 nW). ``scripts/leakage.py`` sums that figure for
every placed cell at SS, TT and FF, by flavour and cell group, with the SRAMs
apart: their model is typical only, so their 128.9 uW each is an estimate at
every corner and not part of the goal. The same script and rule sum every
release. Release 1.3 measures 1,563.5 uW at SS (run 26), and the goal of
release 1.4 is half of that, 781.8 uW, on the layout plan of 1.3: RTL,
outline, pins, floorplan, macros, power grid and spare cells unchanged.

Release 1.4 closed the layout as 1.3 did, in LVT and SLVT, so that it was
release 1.3's up to the timing ECO. A recovery stage after the ECO (``flow/recover.tcl``) then raises the threshold of cells with
slack to spare: SLVT to LVT first, since that step saves about six times what
LVT to RVT saves on the same cell, then LVT to RVT. The flavours of a cell
share footprint, pins and routing obstructions, so no cell or wire moves and
every move is judged on the extracted layout. The margins that a move must
keep:

- Setup, for nets driven in LVT or SLVT: the timing ECO's 53 ps, the stage's
  floor of 10 ps plus the costliest tap measured on a net under 100 ps,
  42.9 ps (release 1.2 at 950 MHz).
- Setup, for a driver moved to RVT: the floor plus that tap's cost at RVT
  drive. A weaker driver loses more delay to a tap's load (at SS 3.20 ps/fF
  in RVT, 2.54 in LVT and 2.14 in SLVT). The 42.9 ps tap was driven by an LVT
  cell, so it costs 42.9 x 3.20 / 2.54 = 54 ps at RVT drive and the margin is
  10 + 54 = 64 ps (74 ps had its driver been SLVT).
- The endpoints under 53 ps after the timing ECO (54 in release 1.3, 72 in
  release 1.5) may not grow in number or get worse.
- Every SRAM pin keeps its setup slack after the timing ECO at SS and FF (the worst
  path through the pin), since the SRAMs are timed from a typical model with
  a 10% derate while the cells slow by 1.42 from TT to SS: a real SS SRAM
  could read up to 70 ps later than timed, and the slack after it is that
  margin.
- Hold keeps 11 ps, hold-buffer area stays within the timing ECO's, and
  slew, load and fanout stay met.

``make margin-check`` holds the final layout to these rules against the
tables of the same build's timing-ECO layout (``make margin-reference``), and
the rehearsal replay measures the taps' cost again on the new layout.

The measurement showed where the leakage lay (run 26): 737 of the 749 uW of
LVT on cells with 74 ps or more of slack, 414 of the 814 uW of SLVT on cells
with 100 ps or more, and 150 uW in the SLVT clock tree. Moving every LVT cell
to RVT would leave 59%, so SLVT had to fall as well.

The rules decide what may move. The port budgets count from a register near
the mean clock arrival, which sign-off picks anew on the layout that it
reads with one corner loaded. A register's clock pin loads its leaf buffer,
so moving registers or clock buffers moves the clock arrivals and that pick,
and with them every port path; the recovery's two-corner session picks
another register and did not see it (run 27). The 54 endpoints under 53 ps
and every SRAM pin are held to 0.001 ps of release 1.3, and a move anywhere
in such a path's fan-in can change it through slew and load. Registers, the
clock tree, the clock gates, the spare cells and ties, and every cell in the
fan-in of a port path or an SRAM path therefore keep their cells: 39,348 of
the 79,716 cells may move.

The recovery of release 1.4 reaches 1,189.7 uW at SS, 76.1% of release 1.3's
figure, with 30,972 cells in RVT, 41,425 in LVT and 7,319 in SLVT (9.18%), and
misses the goal (run 27, ``signoff/pending``). The registers keep 298 uW and
the clock tree 151 uW. With registers, clock buffers and the cells beside the
held paths free to move, a recovery on another closure of the layout reached
865.5 uW but broke the port margins; repairs in LVT before SLVT reached
837.3 uW and broke them too, with 417.2 um2 of hold buffers.

In release 1.4 the registers were LVT and SLVT and the clock tree SLVT, and
the recovery kept both. The settings name the flavours that the registers,
the logic and the clock tree are built in (``register_vts``, ``logic_vts``,
``clock_tree_vt``, ``sram_clock_vt``), and the CI floorplan check holds them.

Leakage recovery, second round
------------------------------

The second round keeps the goal of half of release 1.3's leakage at SS,
781.8 uW, and changes how the rules are read rather than what they ask.

Every figure that a rule reads comes from a timing session of one corner and
one constraint file, read in sign-off's order (``flow/session.tcl``): the
corner's Liberty, the layout, the parasitics, then the constraints. The port
budgets count from the register nearest the mean clock arrival, which the
constraints pick as they are read, so the sessions read the constraints
again after every round of moves that can move a clock arrival, a round
with a register or a clock buffer in it. The sessions run in the open timer,
which reads every endpoint of release 1.4 exactly as sign-off does at both
grades and corners; the router's own timer was up to 31 ps off and picked
other registers (run 30). The recovery's own session is at SS under the
950 MHz constraints, and child sessions give FF functional and shift and,
for the clock tree, TT.

The SRAMs are timed from a typical model with a 10% late derate, while the
kit's cells slow by about 1.42 from TT to SS, so a real slow SRAM can take
about 0.32 of each of its arcs more than is timed. ``flow/margins.tcl``
derives that allowance from the macro models' own arcs, the largest over
the three macros, rounded up to the picosecond:

=============== ====================== =========== ========== =================
Direction       Arc                    Allowance   Floor      Keep (LVT/SLVT,
                                                              RVT)
=============== ====================== =========== ========== =================
Reads           clock-to-output 218 ps 70 ps       80 ps      156 ps, 176 ps
Inputs          setup 50 ps            16 ps       26 ps      102 ps, 122 ps
=============== ====================== =========== ========== =================

The floor is the metal-only stage's 10 ps plus the allowance, and that stage
stops on a path that starts or ends at an SRAM below it. The keep is the
floor plus the costliest tap that the stage could take there, 75.5 ps
(rounded to 76) on a net behind an LVT or SLVT driver and 95.1 ps (96) at RVT
drive, since a weaker driver loses more to the same load (3.20 against
2.54 ps/fF at SS). The metal-only stage reads a net as it is only with
100 ps behind an LVT or SLVT driver and 106 ps behind an RVT one, so that the
costliest tap leaves the floor (24.5 and 10.9 ps).

The rules of the recovery, all at SS under the 950 MHz constraints unless
named otherwise:

- A cell that moves to LVT keeps 53 ps through it, and one that moves to RVT
  64 ps. On an SRAM path it keeps the keep of its direction and flavour
  instead; that test reads the cell's worst slack over every path through
  it, which is never more than its slack over the SRAM paths alone.
- Every endpoint keeps 53 ps or its slack before the stage where that was
  lower, to 0.001 ps.
- Every SRAM pin keeps the lower of its slack before the stage and the keep
  of its direction in LVT, and every cell on an SRAM path whose worst slack
  lies under that keep keeps its slack, to 0.001 ps. ``make margin-check``
  then holds every SRAM path through each cell to the lower of its slack
  after the timing ECO and the keep of the cell's flavour.
- At FF, hold keeps 11 ps or its figure before the stage where that was
  lower, in both modes, and every SRAM pin keeps the ECO's 53 ps of setup.
- No new slew, load or fanout violation, and the SLVT share ends at or below
  the one the recovery starts from.
- Each step of the clock tree stays within 350 ps of insertion at every
  sink, 80 ps of skew with the SRAM clock pins, and 30 ps between each port
  register and its clock's mean arrival, at SS, TT and FF.

Before the recovery, the SRAM paths under their floor are raised by
flavour changes. The settings name the flavours that each kind of cell may
take after the recovery (``recover_clock_vts``, ``recover_register_vts``,
``recover_logic_vts``), and ``make flavour-check`` holds the final layout to
them.

The first correlated recovery (run 30, attempt g) reaches 1,396.4 uW at SS,
more than release 1.4's 1,189.7 uW, so it is no release. Under these rules
the cells that may not move are those in and beside the paths held to their
own slack (the 54 endpoints under 53 ps, the SRAM pins and SRAM-path cells
under their keep), and those are where the SLVT cells are: SLVT keeps
792.5 uW of the 1,396.4. Every level of the clock tree broke over 1,200
held endpoints, and a register move shifts the port budgets' reference.
The six reads under the SRAM floor ran through SLVT cells alone. The
closure in three flavours below, which differs in kind, meets both the goal
and the floor.

Closure in three flavours
-------------------------

Under the rules above the recovery can only move cells off the held paths,
so the leakage has to fall in the closure itself. Synthesis maps to RVT,
LVT and SLVT, with leakage priced: the leakiest twin of a cell counts as
twice its area (``tools/synth.tcl``), since an SLVT cell leaks about seven
times its LVT twin at SS, so synthesis upsizes in a slower flavour before it
takes SLVT. On the RTL of release 1.5 it maps 58,296 RVT, 5,443 LVT and 191
SLVT cells, against 58,368 LVT and 5,048 SLVT at the old price of 0.04, for
0.3% more area (run 33). The layout stages read all three flavours and their
repairs may take any of them.

The clock tree is built of LVT buffers. Against SLVT buffers the mean
insertion at SS after global routing rose from 222 to 236 ps with the same
skew (run 33), for a sixth of the tree's leakage; the 20 buffers that feed
the SRAM clock pins stay SLVT, since the SRAM reads are the class nearest
their floor.

An RVT register's setup time and clock-to-output cost about 8 ps on the
worst port and SRAM paths. Before the setup repairs of the clock tree,
routing and timing ECO stages, every RVT register whose worst setup slack
lies under 70 ps takes its LVT twin (``raise_rvt`` in ``flow/common.tcl``),
and after the timing ECO's setup repair every RVT cell under 70 ps does, so
that the RVT margin of 64 ps holds with 6 ps for the routing still to come.
The detailed routing after that raise and the hold repair can still leave
a few RVT cells under 64 ps, so the recovery's last round gives every RVT
cell under the margin, moved or not, its LVT twin. The timing ECO keeps 15% of the slew limits in hand, since the open
timer read scan-enable slews up to 10% above the router's on RVT buffers.
The recovery then runs as above on the ECO's layout.

The attempts of run 33, each from synthesis, at the timing ECO and after
the recovery, leakage at SS in uW and setup at 950 MHz in ps:

========================= ============ ============ ===================================
Attempt                   ECO stage    Final        Outcome
========================= ============ ============ ===================================
Release 1.5's scripts     1,569.0      1,450.8      worst setup 28.2
RVT in synthesis at the   922.7        878.2        ports 5.6, SRAM reads 45.7 under
old price, LVT tree                                 the 80 ps floor, 28 scan-enable
                                                    slew violations at SS
and RVT registers raised  not measured not run      ports 7.0 at the ECO (router)
leakage priced            755.3        728.2        setup 27.9, no SRAM read under
                                                    its floor after the recovery
and every RVT cell raised 756.0        728.8        six RVT cells under the 64 ps RVT
                                                    margin (59.7 to 63.2 ps)
and the recovery's RVT    756.0        728.9        the layout of release 1.6
round
========================= ============ ============ ===================================

Hold-buffer budget
------------------

Hold buffers may take at most 10% of the cell area, themselves included, which
is a ninth of the other cells. With about 6,500 um2 of other cells that allows
about 720 um2, and we budget 700 um2 of some 7,200 um2 in all. HB1xp67 to
HB4xp67 are kept for hold repair only, which lets the script read the figure
from the netlist by cell type.

=============== =============================================================== ========== ==========
Group           Need                                                            Budget     Run 19
=============== =============================================================== ========== ==========
LLR inputs      257 inputs, near 250 ps each against the clock pin, about six    160 um2    146.5 um2
                HB4xp67 per input
Macro inputs    1,984 data, address and enable pins with 50 ps of hold at       200 um2    47.9 um2
                every corner (an estimate), less the early macro clock                     (estimate)
Shift paths     Scan links between flops, where skew exceeds clock-to-output     200 um2    137.0 um2
Ordinary paths  The rest                                                        140 um2    47.3 um2
Total                                                                           700 um2    378.8 um2
=============== =============================================================== ========== ==========

The run 19 column is from the final layout of run 19. There the limit is
1,001.8 um2, a tenth of the cell area, and the hold buffers take 3.78%. On
run 24 (release 1.3) the groups take 139.7, 52.3, 136.0 and 55.4 um2,
383.4 um2 in all, 3.83% of 10,013.1 um2.

Spare cells
-----------

Once the block is handed over, its base layers are fixed, and a fix must be
made in metal only. The block therefore carries spare cells that a metal-only
change can wire in. The fixes we expect change a next-state, enable or select
term, or add a status register, so each cluster holds the cells below. The kit
has no 2:1 multiplexer, so a select is an AOI22 with an inverter.

=============== ===== =============================================================
Cell (LVT)      Count Use
=============== ===== =============================================================
SDFHx1          2     A new register (scan flop with ``SE`` held low)
NAND2x1         3     An enable or a term of a next-state function
NOR2x1          3     As above, the other polarity
AOI21x1         2     A term added to an existing function
OAI21x1         2     As above, the other polarity
AOI22x1         2     A 2:1 select with an inverter
XOR2x1          1     A toggle or a comparison
XNOR2x1         1     As above, the other polarity
INVx2           2     Polarity, select
INVx4           1     Drive
BUFx4           1     A net across a region
Cluster         20
=============== ===== =============================================================

There are 40 clusters on a grid of 5 columns and 8 rows over the core, at a
pitch of 31.3 by 39.0 um, so 800 spare gates and registers with 80 tie cells,
880 cells and 110 um2 in all. That is 1.0% of the 78,389 logic cells of the
candidate build of release 1.1 (run 14). A grid point that falls on a macro or
an LLR station band moves to the nearest free rows, by at most 13.3 um. The
floorplan stage stops if any row site then lies more than 27 um from every
cluster centre, and the cell census fails if any logic cell of the final
layout does. On run 14 the farthest logic cell is 24.9 um from its nearest
cluster. Each region of the floorplan holds clusters:

=========================== ========
Region                      Clusters
=========================== ========
North band                  10
South band                  10
Centre west                 4
Centre                      8
Centre east                 4
East edge                   4
=========================== ========

The layout picture (``runs/layout.png``) outlines the clusters in cyan.

Every input of a spare cell is tied low through a tie cell of its cluster, and
every output is left open. A metal-only change lifts an input off the tie net
and connects it to the new signal. The spare registers have their clock tied
low as well and are on no scan chain. We compared the two choices:

=================== =============================================== ==============================================
Spare register      Clock tied low (chosen)                         Clock from the tree, on a chain
=================== =============================================== ==============================================
Skew                Nothing until used. A used register becomes     80 more sinks for the tree to balance at
                    one more sink (0.49 fF) on the nearest leaf     every leaf near a cluster
                    net, and the ECO's sign-off times it again
Power               None                                            About 1 uW a register at 850 MHz (clock pin
                                                                    and internal energy), about 80 uW in all,
                                                                    every cycle, for no function
Test                A used register is on no chain until the next   Tested on a chain, but a used register keeps
                    base-layer release, so its faults are not       its chain place and its link wires
                    tested
=================== =============================================== ==============================================

The spares are placed before the standard cells, on legal sites, and fixed.
The cells and their tie nets are marked so that no step of the flow uses,
resizes, moves or removes them: placement goes round them, repair and hold
fixing leave them alone, and fill fills around them. Every placed count
counts them apart (logic, spare and physical-only cells), and the cell census
fails if one is missing, moved, resized or wired to anything but its tie net.

Metal-only changes
^^^^^^^^^^^^^^^^^^

A change after release is made by the ECO stage (``make metal-eco ECO=NAME``,
with its steps in ``eco/README.rst``). It starts from the released layout,
rebuilt by make and refused unless its DEF has the checksum in
``eco/release.sha256``, and takes the change as a patch of the RTL. It finds
the endpoints whose logic changed, maps their new logic onto the spare kinds,
wires the nearest free spares in metal, reroutes only the nets that it
touched, and repairs timing with spare buffers alone. A patch cell must find a
free spare of its function within 30 um of the mean place of what it
connects, a little more than the 27 um reach of the grid, so a lone gate
always finds one. A change that needs more spares than lie within reach, or a
kind that no cluster holds (a clock gate, a latch, a constant 1, a macro),
stops the stage with ``ECO STOP`` and needs a base-layer release.

A variant signs off with the block's checks and two more. ``frozen`` keeps the
base layers, placements, ports, pins, pin order and outline of the released
DEF, and ``equiv`` compares the layout with the changed RTL, resynthesized
(``signoff/narthex_seq_eco.toml``). The rehearsal (``eco/rehearsal``) adds
an FFT issue parity in reserved context bit 108, one register and five gates,
and is kept out of the released RTL. On release 1.1 (run 16) the stage tapped
a net on the block's worst path and setup fell from +54.0 to +34.3 ps at
sign-off, where its own timer had read a loss of 6.9 ps. The stage now times
on sign-off's parasitics, with the constraints read after them, and taps each
patch input at a net with 100 ps of setup slack or more, or else at the
candidate with the most. It stops when a
scene's worst setup would fall below 10 ps or its hold below 5 ps
(``eco/README.rst``). On release 1.2 (run 20) it took the rehearsal onto six
spares in three clusters and routed 16 nets again without a router violation,
and read no change of the worst slacks. The variant's whole sign-off passed
with no change to the base layers, placements, ports, pins, pin order or
outline, with setup at +55.48 ps and hold at +10.92 ps.

Scan
----

Full scan uses 16 chains. Chains 0 to 14 hold the core flops and chain 15 the
ring node's flops, with ``scan_in`` and ``scan_out`` on the west edge. The
chains are stitched by location after the first global placement and balanced
in length. Only the reset synchronizer flops stay off the chains. No chain ends
on the first stage of a synchronizer, because the ``scan_out`` wire would load
the node that has to resolve metastability. The LLR station flops are on the
chains, and in functional mode their scan multiplexer adds no logic to the bus.

Every register except the four flops of the two reset synchronizers becomes a
scan flop at the floorplan. On run 19 that gives 11,483 scan flops. Chains 0
to 14 hold 759 or 760 core flops each, and chain 15 holds the ring node's 95.
The 80 spare registers are on no chain. The scan shift simulation of run 19
shifted a pattern through all 16 chains
in 1,600 shift cycles without a mismatch.

Verification
------------

The reference model is written from *Narthex-SEQ interface* before the RTL. It
predicts, per slot, the records and their order, the register values, and which
jobs may issue in each cycle under the earliest-deadline rule. The
self-checking testbench drives the block with engine, processor and ring models
and compares what it sees at the ports with the model. Where the interface
leaves an order free, the testbench accepts any of the allowed orders.

============= ================================================================================
Run           What it shows
============= ================================================================================
workload      Sustained dispatch under the workload assumptions, bank and context port
              conflicts counted, ``FIGURE jobs_per_kcycle``, activity for the power analysis
latency       Completion to issue without contention, first freed successor of each class
              and last pair of a six-successor release, back-to-back issue in one class,
              ``FIGURE release_latency_max``
llr           Random data through the feedthrough, also across both resets,
              ``FIGURE llr_latency``
core_reset    Core reset in mid-traffic with every clock gate closed, no handshake on the
              reset edge, a stale completion afterwards, accesses in the first cycle after
              the reset ends, ring node answering with status reset
ring_reset    Ring reset in mid-traffic with words for other nodes passing through, and a
              request in the first cycle after the reset ends
full_window   One engine stalled with more than ``READY_DEPTH`` ready jobs in its class
              while the others complete, refill from the mask in both directions
deep_graph    A deep graph pushed in topological order with rings wrapping past 64 slots,
              mixed successor counts, early releases, with a watchdog
aborts        Aborts, drop and late records, monitors held through late completions,
              all sixteen monitors held and one handed over within three cycles, aborts
              disabled, deadlines across the 2^24 wrap
errors        Release, completion and count errors with their records and counters
registers     All registers over the ring, reset values, busy and bad-address answers,
              a clear meeting an event
hazards       Abort against completion, list read against a queued write, counter lookup
              against close releases and an allocation of the same slot, both lanes at
              one list bank and one slot, rings of a lane taking turns
random        Random traffic of all kinds with seed 7, checked against the model
============= ================================================================================

Two directed cases (``tests/cases/narthex_cases_tb.sv``) run the same bench at
corners that its own checks must allow. ``stalled_head`` offers jobs behind a
stalled port head long after a reserved monitor freed, where the model must
date each pick by the transfer three ahead of it at the port rather than by
the job's first offer. ``reset_edges`` moves both reset pins close to edges of
the other clock, which the bench must avoid, since its check that control
outputs change only after a clock edge would otherwise fire on a good design.
Both failed on the bench of release 1.1 (run 18).

The project's scripts measure what the sign-off command does not:

=============================== ==============================================================
Script                          Measures
=============================== ==============================================================
Clock report                    Insertion at every sink, port registers and macros included
                                (at most 350 ps), and skew with macro pins (at most 80 ps)
Clock paths                     Every sink's clock path with the buffers' places, arrivals
                                and wires, and the tree by level (``make clock-paths``)
Hold-buffer area                HB1xp67 to HB4xp67 area by group, against 10% of cell area
SLVT share                      SLVT cells as a share of all cells (at most 25%)
Utilization                     Starting utilization with macros counted, in the frozen
                                outline (Floorplan, Size)
Reset simulation                Four-state simulation in which no control output is unknown
                                after reset
Scan shift simulation           A pattern shifted through each of the 16 chains in ``shift``
Floorplan check                 Outline, utilization, macro orientation and channels, pin
                                sides and east class order, chains, routing layers
Cell census                     Cells by kind, spare cells against their plan and places,
                                and the farthest logic cell from a spare cluster (27 um)
GDS outline                     Every GDS shape inside the die
Queue staging proof             The completion queue's staging buffer holds at most 19
                                records, and 19 is reached (``make formal``)
=============================== ==============================================================

The clock, hold and SLVT figures come from the routed database, and the
utilization and floorplan figures from the placed one. On run 19 every
script passed: the hand-off read-back (11 sessions, the boundary against
release 1.1 among them), the clock report, the hold-buffer area and the SLVT
share on the routed layout, the reset simulation (no unknown control output in
628 core cycles), the scan shift simulation (16 chains, 11,483 flops), the cell
census and the GDS outline. The floorplan check passed in continuous
integration on the same netlist. Their figures are given beside the plan in
Floorplan, Clock plan, Power plan, Hold-buffer budget and Scan.
