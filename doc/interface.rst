Narthex-SEQ interface
=====================

This document gives everything that can be seen at the ports of ``narthex_seq``
and in its registers. The testbench and the reference model are written from it.
Bit fields are given as ``[msb:lsb]``. A transfer on a valid/ready link happens
on a rising edge of its clock at which both valid and ready are high. Valid is
never withdrawn before its transfer, and the data stays stable while valid is
high and ready is low.

Parameters
----------

=============== ======= ==========================================================
Parameter       Default Meaning
=============== ======= ==========================================================
``READY_DEPTH`` 8       Entries in each class's ready window (8 to 24)
``NODE_ID``     1       Node number of this block on the register ring (0 to 15)
=============== ======= ==========================================================

Ports
-----

=========================== ===== ===== ========== =====================================================
Port                        Dir   Width Clock      Use
=========================== ===== ===== ========== =====================================================
``core_clk``                in    1                Core clock, 850 MHz
``core_rst_n``              in    1     async      Core reset, active low
``ring_clk``                in    1                Register ring clock, 200 MHz
``ring_rst_n``              in    1     async      Ring node reset, active low
``desc_valid``              in    1     core       Descriptor offered
``desc_ready``              out   1     core       Descriptor accepted
``desc_data``               in    128   core       Job descriptor
``eng_C_valid``             out   1     core       Job issued to engine class C
``eng_C_ready``             in    1     core       Engine C takes the job
``eng_C_context``           out   128   core       Job context
``cpl_C_valid``             in    1     core       Completion from engine C
``cpl_C_ready``             out   1     core       Completion accepted
``cpl_C_data``              in    16    core       Completion word
``cq_valid``                out   1     core       Completion record offered
``cq_ready``                in    1     core       Record taken by the control processor
``cq_data``                 out   64    core       Completion record
``cfg_in_valid``            in    1     ring       Ring word present at the input
``cfg_in_data``             in    32    ring       Ring word in
``cfg_out_valid``           out   1     ring       Ring word present at the output
``cfg_out_data``            out   32    ring       Ring word out
``time_gray``               in    24    async      Symbol timebase, Gray coded
``llr_in_valid``            in    1     core       LLR bus valid, from the MIMO detector
``llr_in_data``             in    256   core       LLR bus data
``llr_out_valid``           out   1     core       LLR bus valid, to the LDPC cluster
``llr_out_data``            out   256   core       LLR bus data
``scan_en``                 in    1                Scan shift enable, 0 in functional mode
``test_mode``               in    1                Test mode, 0 in functional mode
``scan_in``                 in    16               Scan chain inputs
``scan_out``                out   16               Scan chain outputs
=========================== ===== ===== ========== =====================================================

C is one of ``fft``, ``chest``, ``mimo`` and ``ldpc``, the classes 0 to 3.

Job descriptor
--------------

============ ============== ===================================================================
Bits         Field          Meaning
============ ============== ===================================================================
``[2:0]``    ``ring``       Ring number, ``class*2 + direction`` (direction 0 uplink, 1 downlink)
``[5:3]``    ``pred_count`` Number of predecessors, 0 to 7
``[8:6]``    ``succ_count`` Number of successors, 0 to 6 (7 is taken as 6)
``[17:9]``   ``succ0``      First successor slot
``[26:18]``  ``succ1``      Second successor slot
``[35:27]``  ``succ2``      Third successor slot
``[44:36]``  ``succ3``      Fourth successor slot
``[53:45]``  ``succ4``      Fifth successor slot
``[62:54]``  ``succ5``      Sixth successor slot
``[86:63]``  ``deadline``   Deadline in timebase ticks
``[127:87]`` ``params``     Buffer handles and parameters, passed to the engine unchanged
============ ============== ===================================================================

Only the first ``succ_count`` successor fields are used. Each ring holds up to
256 descriptors that wait for their slot.

Slot allocation
^^^^^^^^^^^^^^^

The n-th descriptor accepted into ring r since the end of the last core reset
gets slot ``r*64 + (n mod 64)``, counting n from 0. A class c therefore owns
slots ``c*128`` to ``c*128+127``. The descriptor waits at the head of its ring
until that slot is free, and while the completion queue has fewer than 8
free places (*Completion queue*). A write into a ring goes ahead of a read of
its head, so while a ring is written in every cycle its head waits. Rings are
independent, so a blocked ring never blocks another ring once its descriptors
have been accepted. Rings 0 to 3 and rings 4 to 7 form two allocation lanes,
each of which reads one head per cycle, and within a lane the rings take turns:
while a ring's head slot is free, the ring is not being written, and no issue
or deadline read of its class is waiting, no other ring of its lane is read
twice before it. The two lanes share room in the completion queue and in the
successor list queues. When that room fits only one lane's job, the lane that
lost the last such turn goes first, so a lane that could allocate alone but
loses a turn allocates in the next cycle in which it can allocate alone.

The input link holds a two-entry buffer ahead of the rings. The older
descriptor is written into its ring first, but when its ring is full and the
younger one is for another ring with room, the younger one is written first.
The order within each ring is kept. ``desc_ready`` is low only while the
buffer holds two descriptors, and for more than one cycle only while neither
can be written. For example, while the older descriptor waits for a full ring,
descriptors for other rings pass it and are accepted at one in two cycles.

Software rules
^^^^^^^^^^^^^^

Software must keep four rules. The block does not check the first two.

1. A job is pushed only after all of its predecessors have been accepted.
   The oldest unfinished job then always has a free slot and finished
   predecessors, so the rings cannot deadlock.
2. A slot is named as a successor only after the completion record that freed
   its previous occupant (a done or late record) has been read from the
   completion queue. A release therefore never reaches the wrong job.
3. Every live deadline lies within 2^22 ticks of the timebase.
4. Software keeps reading the completion queue while a push waits for
   ``desc_ready``. When the queue is full, completions are held off and no job
   is allocated, so a processor that only pushes would wait forever.

Job states
----------

Each slot is in one of five states.

=========== ================================================ ================================================
State       Entered when                                     Left when
=========== ================================================ ================================================
free        core reset, completion, late completion          allocation
waiting     allocation with a count above zero               the count reaches zero
ready       the count reaches zero                           issue
running     issue, which takes a deadline monitor            completion, or abort
aborted     the abort of a running job is processed          the engine's completion arrives
=========== ================================================ ================================================

Predecessor counting
^^^^^^^^^^^^^^^^^^^^

A release is one successor entry of a job that completes or is aborted. Its
effect depends on the state of the slot that it names.

=========== ======================================================================
State       Effect of a release
=========== ======================================================================
free        Counted as an early release in the slot's counter (modulo 8)
waiting     The count falls by one. At zero the job becomes ready
ready       Release error: error record, error counter, slot unchanged
running     Release error, as above
aborted     Release error, as above
=========== ======================================================================

At allocation the count is loaded with ``pred_count`` minus the early releases.
A result of zero makes the job ready at once. If the early releases exceed
``pred_count``, the job is ready at once and a count error record is written.

Two releases can name one slot in one cycle, from the two release ports, and
both take effect. A release and the allocation of the same slot in one cycle
count as an early release followed by the allocation.

Issue
^^^^^

A ready job enters its class's ready window of ``READY_DEPTH`` entries. When
the window is full, or when jobs of the class are already waiting outside it,
the job is marked in the class's ready mask instead. The next job to refill is
found, searching from the slot after the last one found, as soon as no job found
earlier waits to enter the window, and it waits outside the mask until the
window has room. A job marked after that search waits for the next round. After
a core reset the search starts at the class's first slot (``c*128``). A marked
job enters the window within 128 refills of its class.

Each cycle, every class whose issue enable is set, whose engine port has room,
and which is handed a deadline monitor, picks the window job with the earliest
deadline. The job takes its monitor when it is picked, and is then running. A
port has room while fewer than three of its picked jobs wait for the
engine, and picked jobs are offered in pick order. The earliest-deadline rule
applies at the pick. Deadlines are compared modulo 2^24: deadline a is earlier
than b when ``(b - a) mod 2^24`` lies in ``[1, 2^23)``. Between equal deadlines
the order is free. The verifiable form of this rule is that a job offered at
its engine port for the first time in cycle t, with the port empty before it,
has a deadline no later than that of any other job of its class that was ready
at cycle t-12 or earlier, as long as the class had at most ``READY_DEPTH``
ready jobs since then. A job that waits for a release becomes ready
only when that release is applied, and releases wait while the completion
queue has fewer than 8 free places.

Up to four jobs issue in one cycle, one per class.

Engine context
^^^^^^^^^^^^^^

============= ============== ================================================================
Bits          Field          Meaning
============= ============== ================================================================
``[8:0]``     ``slot``       Slot of the job
``[15:9]``    ``tag``        Issue tag, returned unchanged in the completion
``[39:16]``   ``deadline``   Deadline from the descriptor
``[63:40]``   ``issue_time`` Core timebase in the cycle in which the job was picked
``[104:64]``  ``params``     ``params`` from the descriptor
``[107:105]`` ``succ_count`` Successor count from the descriptor, 7 given as 6
``[127:108]`` reserved       Zero
============= ============== ================================================================

The issue tag is ``{monitor, generation}``: bits ``[6:3]`` give the deadline
monitor that the job holds and bits ``[2:0]`` count how often that monitor has
been taken since reset, this take included, modulo 8, so the first job on a
monitor after reset has generation 1. Engines treat it as opaque. A picked job
can be aborted while it still waits at its engine port, and is then still
offered.

Deadline monitors
^^^^^^^^^^^^^^^^^

Sixteen monitors form one pool. Monitors ``2c`` and ``2c+1`` are reserved for
class c, and monitors 8 to 15 are shared. A class takes a reserved monitor
first. At most two shared monitors are handed out per cycle, and which of the
classes that ask for one get them is free.
Every class can therefore always run at least two jobs.

A completion frees its job's monitor as it is accepted, when no older
completion of its class is still waiting and at least 64 places of the
completion queue are free. With all sixteen monitors held, a freed reserved
monitor goes to its class and a freed shared one to one of the classes that ask
for it, and a ready job of the class that takes it, whose port has room, is
offered at most three core cycles after the edge at which the completion was
accepted.

A running job's monitor compares the job's deadline with the core timebase T in
every cycle. When ``(T - deadline) mod 2^24`` lies in ``[1, 2^23)`` the deadline
has passed, and the monitor requests an abort. When the abort is processed, a
drop record is written, the job's successors are released as a completion would
release them, and the slot becomes aborted. The aborted job keeps its monitor,
and with it the tag, until the engine's completion arrives. That completion is
then taken with a late record, and it frees the slot and the monitor. Aborts are
disabled while ``CONTROL.abort_enable`` is clear.

When nothing else waits for the release pipeline and the completion queue is
empty with ``cq_ready`` high, the drop record is offered at most six core cycles
after the first edge at which the core timebase has passed the deadline.

Completions and aborts of all classes share one release pipeline. An abort
request is only a request: the job stays running until the abort is processed.
A completion of the job that is processed before the abort is an ordinary
completion and cancels the abort. When both arrive in one cycle, the completion
is processed first.

Completion word
^^^^^^^^^^^^^^^

============ ========= ======================================
Bits         Field     Meaning
============ ========= ======================================
``[8:0]``    ``slot``  Slot from the context
``[15:9]``   ``tag``   Tag from the context
============ ========= ======================================

A completion is matched with the monitor that its tag names. It is taken when
that monitor is held by the slot, with the same generation, and the slot is
running or aborted. Any other completion is a protocol error. It writes a
completion error record, counts in ``COMPLETION_ERRORS`` and changes nothing
else. A completion arriving at class C must name a slot of class C.

The completion of a running job frees its monitor, releases its successors and
writes a done record. The slot becomes free once its successor list has been
read. The completion of an aborted job writes a late record and frees the slot
and the monitor.

Completion queue
----------------

Records are read at ``cq_valid``, ``cq_ready`` and ``cq_data``. The queue holds
512 records plus the one offered at the port. Every accepted completion, abort,
release and allocation reserves a place before it starts. While fewer than 8
places are free, only completions are accepted, at most one for each free
place, and aborts, releases and allocations wait. Completions also wait behind
releases that wait. Once four successor lists wait for the release ports, the
release pipeline takes nothing, and each port holds up to two accepted
completions and holds the rest off (``cpl_C_ready`` low) with places still
free. When the queue is full, completions are held off as well. Completions of
one class are processed, and their records written, in the order in which they
were accepted. Records about one slot leave in the order of the events. The
order between records about different slots that arise in one cycle is free.

While ``cq_ready`` is high, the record of a completion that finds the release
pipeline idle is offered at most four core cycles after the edge at which the
completion was accepted, or else in the cycle after the record ahead of it is
taken. Records that arise together therefore leave without gaps.

============ ============ ==================================================================
Bits         Field        Meaning
============ ============ ==================================================================
``[2:0]``    ``kind``     Record kind, below
``[11:3]``   ``slot``     Slot that the record is about
``[18:12]``  ``tag``      Issue tag of the job, or of the completion for a completion error
``[27:19]``  ``source``   For a release error, the slot whose list named ``slot``; else 0
``[51:28]``  ``time``     Core timebase between the event and the record's offer
``[63:52]``  ``sequence`` Record number since the end of the last core reset, modulo 4096
============ ============ ==================================================================

==== ================= ==============================================================
Kind Name              Written when
==== ================= ==============================================================
0    done              A running job completes
1    drop              The abort of a running job is processed
2    late              The completion of an aborted job arrives
3    release error     A release names a slot that is ready, running or aborted
4    completion error  A completion matches no running or aborted job
5    count error       Early releases exceed ``pred_count`` at allocation (tag 0)
==== ================= ==============================================================

For a release error, ``tag`` is 0. For a count error, ``tag`` and ``source`` are 0.

Latency
-------

With no contention, a job freed by a completion is offered at its engine port
(``eng_C_valid`` high with its context) at most 10 core cycles after the edge
at which the completion was accepted. This holds for the first freed successor
of each class and, for a job with six successors spread over the classes, for
the last pair. Contention means a job of the same class that is issued first,
a busy engine port, or no free monitor.

Dispatch sustains one job per cycle, the rate at which descriptors can arrive,
for the workload that *Narthex-SEQ design plan*, Throughput, states: descriptors
offered in every cycle and spread over the eight rings, engines that answer in
6 to 14 cycles, and successor lists up to three jobs in four with successors and
1.5 successors per job on average, and chains of dependent jobs at most eight
deep. Every offered descriptor is then accepted,
and the number of jobs accepted and not yet issued does not grow: over a
window of 50,000 cycles, its mean over the second half exceeds that over the
first half by at most four jobs.

LLR feedthrough
---------------

``llr_out_valid`` and ``llr_out_data`` at core edge t+3 equal ``llr_in_valid``
and ``llr_in_data`` at edge t. The feedthrough has no reset, no enable and no
other logic, so it passes data through either reset and in every cycle.

Timebase
--------

``time_gray`` is the Gray code of a 24-bit tick count from the modem timer. It
advances by at most one tick every two core cycles. Each bit is synchronized
on its own, and the core timebase follows the input two or three core cycles
late. Deadlines, ``issue_time`` and record times use the core timebase.

Register ring
-------------

The register ring carries one 32-bit word per ``ring_clk`` cycle in which
``cfg_in_valid`` is high. Each word is a complete request or response.

============ ============== ====================================================
Bits         Field          Meaning
============ ============== ====================================================
``[15:0]``   ``data``       Write data, or read data in a response
``[23:16]``  ``address``    Register address
``[25:24]``  ``status``     Response status, 0 in a request
``[26]``     ``write``      1 for a write, 0 for a read
``[27]``     ``response``   0 for a request, 1 for a response
``[31:28]``  ``node``       Node that the request is for, or that answers
============ ============== ====================================================

====== ============= ==============================================================
Status Name          Meaning
====== ============= ==============================================================
0      ok            Done. A read returns the register, a write echoes the data
1      busy          A request was still in progress. Nothing was done
2      reset         The core is in reset, or a core reset overtook the request.
                     Nothing is done after the reset
3      bad address   No such register, or a write to a read-only one. Nothing done
====== ============= ==============================================================

The node passes every word on through one register, so ``cfg_out`` at ring
edge t+1 is ``cfg_in`` at edge t, except for requests to its own node. A request
to ``NODE_ID`` is taken off the ring, the output word in that cycle is empty,
and the answer is sent in the first cycle whose input word is empty once the
core has answered. For a request at edge t, that is no later than the first
empty input word from edge t+8 on, or from edge t+5 on if the node sent no
answer in the three ring cycles before t. The node raises its request to the
core once its previous handshake has returned to idle, at most four ring cycles
after it sent the previous answer, and the core's acknowledge, given within
five core cycles (5.9 ns at 850 MHz), shows at the node's synchronizer by the
third ring edge after the raise, so the answer can go at the fifth. The first
request taken after a ring reset can wait up to 9 ring cycles, and the first
after a core reset that cut a handshake up to 11. After every ring reset the
node lets a handshake that the reset may have cut return to idle before it
raises a request, since it cannot know whether the core was still in one.

Only one request is in progress at a time, from the cycle in which it is taken
until the cycle in which its answer is sent, and a request in the next cycle is
a new one. A request that arrives while another is in progress is answered in
place with status busy, and a request that arrives while the core is in reset
is answered in place with status reset. A request in progress when the core
reset asserts is answered with status ok or reset. A request answered with
status reset is not made after the reset, and the reset undoes whatever it did
before. One answered ok may have been made before the reset, and undone by it,
or after it. When both busy and reset apply, the answer is reset. An answer
other than an ok read carries the request's data field unchanged. A response
word, whatever its node, passes through unchanged, and the status bits of a
request are ignored. The node sees a core reset two or three ring cycles late,
so a very short core reset may be answered by the core itself with status
reset.

Registers
^^^^^^^^^

Registers are 16 bits wide and live in the core domain. Counters wrap modulo
2^16, and a write of any value clears them.

======= ===================== ====== ========= ======================================================
Address Name                  Access Reset     Contents
======= ===================== ====== ========= ======================================================
0x00    ``ID``                RO     0x4E53    Block identifier
0x01    ``CONTROL``           RW     0x001F    [3:0] issue enable by class, [4] abort enable, others 0
0x02    ``DEPTH``             RO     8         ``READY_DEPTH``
0x03    ``SCRATCH``           RW     0x0000    Free for software
0x04    ``RELEASE_ERRORS``    RC     0         Release error and count error records written
0x05    ``COMPLETION_ERRORS`` RC     0         Completion error records written
0x06    ``DROPS``             RC     0         Drop records written
0x07    ``LATES``             RC     0         Late records written
0x08    ``ISSUED``            RC     0         Jobs issued
0x09    ``DONE``              RC     0         Done records written
0x0A    ``CQ_LEVEL``          RO     0         Records in the queue, the one offered at the port included
0x0B    ``MONITORS``          RO     0         Monitors held, one bit each
0x10+r  ``RING_LEVEL``        RO     0         Descriptors in ring r not yet read for allocation, for r 0 to 7
0x18+c  ``WINDOW_LEVEL``      RO     0         Window entries in use in class c, for c 0 to 3
======= ===================== ====== ========= ======================================================

RC registers are read and cleared by a write. The bits of ``CONTROL`` above 4
read 0 and ignore writes. A status register shows its value one or two cycles
after the event. A clear and an event in the same cycle leave the count at 0.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are sampled by their own clocks through a
two-stage synchronizer, for assertion and for release. Both clocks must run
while a reset is asserted. Outputs change only after rising edges of their own
clock.

Core reset alone
^^^^^^^^^^^^^^^^

Two or three core edges after ``core_rst_n`` falls, the synchronized reset
rises. From that edge on, ``desc_ready``, every ``cpl_C_ready``, every
``eng_C_valid`` and ``cq_valid`` are low, so no transfer completes while the
core logic is in reset. At the next edge every job is dropped and the rings,
the scoreboard, the windows, the monitors and the completion queue are emptied.
The configuration returns to its reset values, and counters and the record
sequence return to 0. Two or three edges after ``core_rst_n`` rises the
synchronized reset falls, and the ports may then accept or offer in the very
next cycle. Jobs already inside the engines are not dropped by the block; the
engine cluster must be reset with it (see the integration notes). A completion
that arrives later is checked like any other and is normally a protocol error.
The LLR feedthrough and the ring node are not affected.

Ring reset alone
^^^^^^^^^^^^^^^^

Only the ring node is reset. The node's forwarding register has no reset and is
loaded every ring cycle, so during the reset every word, including requests to
this node, passes through unchanged after one ring cycle. A request in progress
is abandoned without an answer, and a write may or may not have taken effect.
The core keeps running with its configuration.

Scan
----

In functional mode ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` at 1
the resets come straight from their pins, and every clock gate is open while
``scan_en`` is 1. Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``:
chains 0 to 14 hold core flops and chain 15 holds the ring node's flops. The
flip-flops of the reset synchronizers are not on any chain.
