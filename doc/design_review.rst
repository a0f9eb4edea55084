Narthex-SEQ design review
=========================

The design plan was worked through concrete cases before the RTL was written:
area and pin counts, timing budgets across the boundary and the corners, the
clock and power plans, and the block's own hazards. Each row below is a case
that broke the plan as first written, with the fix that the plan now carries or
the reason for leaving it. Rows R1 to R14 come from the first pass over the
plan, and rows S1 to S6 from a second pass over the release pipeline, the
resets and the window refill. The last column names the testbench run
(*Narthex-SEQ design plan*, Verification) or the script that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 35 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An FFT engine holds its ready low for 2,000 cycles while 20 FFT jobs
       become ready. The 17th waits inside the shared release engine, which
       stops completions of every class, and the block deadlocks once all
       monitors are held.
     - serious
     - Each class has a 128-bit ready mask. A job that finds the window full
       is marked there, and the window refills from the mask with a deadline
       read. Releases do not wait for window space.
     - full_window
   * - R2
     - Slot 3 is running when the core is reset and is then reallocated. The
       old completion arrives and completes the new job. Flops with a
       synchronous reset also keep valid outputs high for one edge after the
       reset asserts.
     - serious
     - The engine cluster is reset with the core. A 7-bit issue tag goes out
       with the context and is checked at completion, and a mismatch is a
       protocol error. The synchronized reset gates the handshake outputs.
     - core_reset
   * - R3
     - A successor in slot 0 is pushed long before its predecessor, which
       lands behind the 64th descriptor of the same ring. That descriptor
       waits for slot 0, and the ring stops.
     - serious
     - Software pushes a job only after all of its predecessors. The oldest
       unfinished job then always has a free slot. *Narthex-SEQ interface*
       states both push rules.
     - deep_graph
   * - R4
     - The ring node is reset while words for other nodes pass through it.
       The ring has no ready signal. Those words are lost and the ring
       master waits forever.
     - serious
     - The forwarding register has no reset and loads in each ring cycle, so
       words cross a node in reset unchanged.
     - ring_reset
   * - R5
     - The core is reset while a window's clock gate is closed. Five entries
       keep their contents through the reset and later issue slots that are
       free.
     - serious
     - Clock-gate enables are forced on while the domain is in reset.
     - core_reset, reset simulation
   * - R6
     - A deadline fetch on each release reads the low context half about 1.17
       times per cycle in one class at one job per cycle, more than its single
       port gives.
     - serious
     - The low half holds only the deadline. The counter is looked up when
       the successor word arrives, and only a release that reaches zero
       fetches. The issue reads only the high half.
     - workload
   * - R7
     - The release engine takes one completion at a time. Jobs with one and
       three successors in turn take three cycles per pair, and the rate falls
       to about 667 jobs per 1,000 cycles.
     - serious
     - Successor words wait in a queue and are released two per cycle across
       jobs, and leaf completions skip the queue. The workload has at most
       1.5 successors per job.
     - workload, deep_graph
   * - R8
     - Sixteen monitors allow sixteen running jobs. With engines that take
       32 cycles, dispatch falls to about 470 jobs per 1,000 cycles.
     - serious
     - The plan states that one job per cycle needs a mean of at most 14
       cycles from issue to completion, and the workload's engine models use
       that. Two monitors are reserved for each class and eight are shared.
     - workload, aborts
   * - R9
     - A job frees six successors in one class. The class issues one job per
       cycle, so the sixth is offered at cycle 13, and a two-stage tree can
       pick the same job in two cycles running.
     - serious
     - The 10-cycle bound applies to the first freed successor of each class
       and to the last pair of a release spread over classes. An empty window
       passes a new job straight to the tree, and the tree keeps back-to-back
       issue correct.
     - latency
   * - R10
     - Descriptors offered ring by ring give runs of list writes with one
       slot parity that meet reads of the same parity. The successor banks
       saturate and the rate falls toward 500 jobs per 1,000 cycles.
     - serious
     - List writes wait in a small queue for the bank that the read leaves
       free. The workload keeps at most three jobs in four with successors and
       counts bank conflicts.
     - workload
   * - R11
     - The LLR inputs (near 250 ps each against the clock pin), 1,984 macro
       inputs with 50 ps of hold and the shift paths add up to about 860 um2
       of hold buffers in some 7,300 um2, over the 10% limit.
     - serious
     - HB1xp67 to HB4xp67 are kept for hold repair, macro clock pins run up to
       30 ps early, the tree is held near 250 ps on M5, and the plan gives a
       hold budget by group.
     - hold-buffer area script, by group, after routing
   * - R12
     - Two deadlines lie 6,000,000 ticks before and after the timebase, across
       the 2^24 wrap. The modular comparison issues the later one first.
     - minor
     - Software keeps each live deadline within 2^22 ticks of the timebase.
     - aborts, random
   * - R13
     - The cell limit of 96,000 is twice the estimate, and a block far larger
       than the requirements describe would still pass it.
     - minor
     - No change. The limit is a ceiling, because synthesis settings alone
       move the count by half. The size target of about 48,000 placed cells is
       reached through ``READY_DEPTH`` and reported against the placed count.
     - first synthesis and placement count
   * - R14
     - The skew and insertion caps are not among the locked goals.
     - minor
     - No change. The sign-off clock figures count registers only, not macro
       clock pins. The project's clock report measures skew and insertion
       at every sink instead, and the sign-off build fails on them.
     - clock report script
   * - S1
     - A monitor expires and marks its job aborted, but the engine's
       completion reaches the release pipeline first and frees the slot. The
       abort then releases the successors of the slot's next occupant.
     - serious
     - An expired monitor only requests an abort. The job becomes aborted when
       the abort wins the pipeline and reads the list. A completion processed
       before that is a done completion and cancels the request, and in one
       cycle the completion goes first.
     - hazards
   * - S2
     - A job is allocated, issued and completed while its list write still
       waits for its bank. The completion reads the list of the slot's
       previous occupant.
     - serious
     - Each list read is compared with the queued writes, and the newest
       queued list for that slot is forwarded.
     - hazards
   * - S3
     - Two successor words close together name the same slot, or one meets
       the allocation of that slot. The early counter lookup misses the other
       update, and the job gets no deadline fetch, or two.
     - serious
     - The zero detection sees each older update in flight, the other release
       port and an allocation of the slot. Each job that becomes ready gets
       one fetch and one window insert.
     - hazards
   * - S4
     - An asynchronously asserted reset drops ``desc_ready`` or
       ``eng_C_valid`` in the middle of a cycle, while the neighbors are
       running and sampling it.
     - serious
     - Both resets are synchronized for assertion as well as release. The
       synchronized reset gates the handshakes from its flop. Outputs change
       only after clock edges, and the logic clears one edge later.
     - core_reset, reset simulation
   * - S5
     - The window refills by a lowest-slot search, and a steady flow of
       uplink jobs in a class keeps its downlink jobs in the mask for good.
     - serious
     - While a class's mask is not empty, newly ready jobs are marked there
       too. The window refills searching from the slot after the last one
       refilled, so a marked job enters within 128 refills.
     - full_window
   * - S6
     - The plan did not say whether an aborted job keeps its monitor, or where
       its tag is kept until the late completion.
     - minor
     - The aborted job keeps its monitor until its late completion. The tag is
       the monitor index and its generation count, and completions are checked
       against the monitor. No tag is stored per slot.
     - aborts
