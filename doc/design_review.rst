Narthex-SEQ design review
=========================

The design plan was worked through concrete cases before the RTL was written:
area and pin counts, timing budgets across the boundary and the corners, the
clock and power plans, and the block's own hazards. Each row below is a case
that broke the plan as first written, with the fix that the plan now carries or
the reason for leaving it. Rows R1 to R14 come from the first pass over the
plan, rows S1 to S6 from a second pass over the release pipeline, the
resets and the window refill, rows L1 to L9 from a pass over the two
allocation lanes that replaced the single allocation port, rows H1 to H3
from a pass over the hand-off views and the completion queue's margins for
release 1.1, rows H4 to H6 from a pass over the clock tree, the ECO stage's
timing and the testbench's own checks for release 1.2, rows G1 to G5
from a pass over the 950 MHz speed grade for release 1.3, rows V1 to V5
from a pass over the leakage recovery for release 1.4, rows K1 to K7
from a pass over its second round, and rows P1 to P3 from a pass over the
port rules of *Narthex-SEQ interface* against the RTL. The speed-grade pass
numbered its rows S1 to S5; they are G1 to G5 here, in the same order, because
S1 to S6 already name the second pass's rows. The leakage pass numbered its
rows L1 to L5; they are V1 to V5 here, in the same order, because L1 to L9
already name the lanes pass's rows. The last column names the testbench run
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
   * - L1
     - An allocation's context write and an issue read of the same class fall
       in one cycle on the single-port high half. If the write goes first, a
       freed successor is offered at cycle 11.
     - serious
     - Reads of a context half always go first. Allocation writes wait in a
       two-entry buffer that drains in cycles without a read and answers reads
       of its slots, and a lane allocates only while its class's buffers have
       room.
     - latency, workload, and an assertion on writes into a full buffer
   * - L2
     - A lane's older buffer entry waits four cycles for a full list bank
       queue while the entry behind it, a leaf job of the other class, could
       go. No job is allocated while descriptors keep arriving.
     - moderate
     - None. Under the stated ring mix each lane carries half the jobs and can
       allocate one per cycle, so it catches up after such a stall. A class
       whose context buffers are full is skipped at the pick.
     - workload
   * - L3
     - The interface did not say that a full completion queue stops
       allocation, nor what ``RING_LEVEL`` counts while descriptors sit in a
       lane's buffer.
     - moderate
     - Allocation waits while fewer than 8 places are free, as aborts and
       releases do, and ``RING_LEVEL`` counts descriptors not yet read for
       allocation.
     - errors
   * - L4
     - Near a full queue, the order between completions, aborts, releases and
       the two lanes was not given.
     - moderate
     - While fewer than 8 places are free, only completions are accepted, one
       for each free place. Lane 0 comes before lane 1.
     - errors
   * - L5
     - Lane 1 waited for record room although lane 0 was idle.
     - minor
     - Lane 1 waits only when lane 0 also allocates and the resource has room
       for one job alone.
     - hazards, errors
   * - L6
     - A release looked up one cycle before an allocation of its slot updates
       the counter in the allocation's cycle, and one of the two is lost.
     - minor
     - Each allocation's lookup sees the releases of its cycle and every update
       still waiting to be written, from both release and both allocation
       ports.
     - hazards
   * - L7
     - Every job writes one record and the port moves one per cycle, so the
       completion queue's port is fully loaded at one job per cycle, and a
       processor that stalls now and then lets the queue fill.
     - moderate
     - No fix within the interface, which gives one record per job and one per
       cycle. The workload states that ``cq_ready`` is high in every cycle and
       no job aborts, and the run prints the most records waiting. Listed as a
       known weakness.
     - workload
   * - L8
     - Firmware that pushes 1,000 independent jobs and reads the queue only
       afterwards fills the queue, which holds off completions and allocation,
       and then waits forever on ``desc_ready``.
     - moderate
     - A fourth software rule: the queue is read while a push waits.
     - none (a rule for software)
   * - L9
     - The backlog check resolves about 1.6e-4 jobs per cycle over a window,
       so a smaller drift would pass.
     - minor
     - The tolerance is given in the interface, and the run prints the
       backlog's growth per window.
     - workload
   * - H1
     - The GDS of release 1.0 reaches up to 33 nm past the outline at the
       north and south edges (edge-row cells, rails and grid vias), so a
       neighbor that abuts the outline breaks the spacing rules.
     - moderate
     - The core stands two rows (0.54 um) inside the die at north and south.
       ``make signoff`` fails on any GDS shape outside the die, and fails on
       the 1.0 GDS (16 of 43 layers, worst 33 nm).
     - ``make gds-outline-check``, runs 14 and 15
   * - H2
     - In the stand-alone shift constraints of release 1.0, the 11 ports
       behind ``set_max_delay -ignore_clock_latency`` read up to 245 ps (SS)
       and 162 ps (FF) more setup slack than sign-off, so the chip team could
       accept a path that fails at the block.
     - moderate
     - Each such bound gets a copy for the outputs of each clock, cut by that
       clock's late arrival at the reference register. The hand-off check
       fails any port that reads over 0.005 ps more slack than the committed
       constraints, and fails on the 1.0 shift views.
     - ``make handoff-check``, runs 14 and 15
   * - H3
     - The completion queue's margins for two allocations in one cycle (9
       places free, 10 staging entries) rested on their derivation only, and
       changing either by one was caught by nothing.
     - moderate
     - The unit bench fills the queue at every level from 12 to 5 free places
       with all the work of one cycle, and fails with either place margin one
       looser (514 records). The staging buffer's worst case is 19 of 24,
       since the banks drain while work arrives; a proof of the unit shows 19
       is reached and fails with either staging limit one higher.
     - ``completion_margin_tb`` (``places``, ``flood``), ``make formal``
   * - H4
     - Core skew rose from 41.8 ps (1.0) to 61.4 ps (1.1) and the latest
       insertion from 273.6 to 290.5 ps at SS, with the cause not isolated.
     - moderate
     - The scoreboard's placement region kept the tree builder's buffers out
       of the core's centre, so the trunk buffer and the scoreboard's leaf
       buffers sat on the region's edges, 25 to 40 um from their aim. The
       tree is now built with the regions lifted, and each buffer inside a
       region joins it; the SRAM clock buffers stand clear of the macro halo.
       The router's timing ECO extracts as sign-off does and reads the
       constraints after the parasitics, and repairs hold to 11 ps, 0.8 ps
       above the largest gap measured against sign-off.
     - ``make clock-paths``, ``make clock-report``, runs 17 and 19
   * - H5
     - The metal-only ECO stage chose its anchor nets without regard to their
       timing, and read a loss of 6.9 ps of setup where sign-off read 19.7.
     - moderate
     - The stage times on sign-off's parasitics with the constraints read
       after them, taps the candidate net with the most setup slack (or its
       complement through a spare inverter), and stops with ``ECO STOP`` when
       a scene's worst slack would fall below 10 ps (setup) or 5 ps (hold).
     - ``eco/rehearsal``, ``eco/timing_stop``, ``eco/no_spare``, run 20
   * - H6
     - Two faults of the testbench could only fail a good design: the model's
       monitor-order check dated a pick by its first offer, which a stalled
       port head breaks, and the reset pins moved on edges that can fall
       within 0.1 ns of the other clock's edges.
     - minor
     - The check dates a pick by the transfer three ahead at its port; both
       reset pins move at least 0.5 ns from any rising edge. Two directed
       cases fail on the 1.1 bench and pass now.
     - ``narthex_cases_tb`` (``stalled_head``, ``reset_edges``), run 18
   * - G1
     - Completion to issue already takes 10 cycles against a bound of 10, and
       the stages that would be cut at 950 MHz (lookups, counter update,
       insert and comparisons, pick, context read) all lie on that chain. A
       register added to any of them fails the bench at both grades.
     - serious
     - No register is added to the chain, the counter update or the LLR
       stations, and the RTL is that of release 1.2. The released layout was
       timed at 950 MHz first and its 157 failing endpoints sorted by class
       and stage (worst -63.8 ps, in the ready windows' refill, off the
       chain). Placement, sizing and Vt closed every class: the AOI and OAI
       gates of xp sizes may now be swapped to SLVT, and hold repair keeps the
       setup margin so that its buffers leave the long branch of a port path.
     - ``scripts/timing_classes.py``, runs 21 and 23; bench ``latency`` (10
       cycles) at both sign-offs, run 24
   * - G2
     - The timing ECO repaired setup to 55 ps, release 1.1's figure, which
       spends SLVT at 950 MHz without a reason, and a metal-only tap on a net
       with little slack can cost more than a 10 ps floor leaves. The ECO
       variant's configuration included only the 850 MHz limits.
     - serious
     - Both ECO stages time on the 950 MHz constraints. The metal-only stage
       reports the cost of every tap; a net with 100 ps or more keeps its
       floor after the costliest tap measured (75.5 ps), and below that the
       costliest tap cost 42.9 ps, so setup is repaired to 10 + 42.9 = 53 ps.
       The completion port paths end under that margin (+28.3 ps in the
       router), since every cell on them is SLVT. The release checksum is
       renewed and the rehearsal is signed off with a variant configuration
       for each grade.
     - ``eco/rehearsal``, ``eco/no_spare``, ``eco/timing_stop``,
       ``narthex_seq-rehearsal``, ``narthex_seq_950-rehearsal``, runs 23 and 25
   * - G3
     - The sign-off file that every configuration included fixed the
       functional mode to the 850 MHz constraints, and included files cannot
       override each other. The constraints' bounds of one core period and
       the scan ports' half period would have stayed at 1,176 ps.
     - minor
     - Each grade has its own functional constraints (``constraints/func.sdc``,
       ``constraints/func_950.sdc``) and a file of modes included by that
       grade's configurations. The four bounds of one core period and the
       scan ports' budget move with the period.
     - sign-off of ``narthex_seq`` and ``narthex_seq_950``; ``make
       handoff-check`` (``sdc_func850_*``, ``sdc_func950_*``), run 24
   * - G4
     - The integration notes promised the neighbors 530, 470 and 590 ps of a
       1,176 ps cycle, and the hand-off constraints were named only by mode
       and corner, so one grade's views would overwrite the other's. A
       neighbor built to 590 ps against completion paths closed for 528 ps
       misses by 62 ps at 950 MHz.
     - serious
     - The budgets are 45%, 40% and 50% of the period at both grades, for
       both ends of each link, and the integration notes give the table of
       each grade. The stand-alone constraints are named by grade and each is
       checked against its own grade's committed constraints; one Liberty
       model per mode and corner serves both grades, shipped only if the two
       written from each grade's constraints agree.
     - ``make handoff-check`` (``liberty_grades_*``), *Narthex-SEQ
       integration notes* (Port budgets), run 24
   * - G5
     - Mutants are drawn from the RTL's expressions, so a change of the RTL
       would draw some of them anew, and the locked bench could not be
       changed to catch a new survivor.
     - minor
     - The RTL is unchanged, so the mutants and their verdicts stand (27 of
       30 and 20 of 20). A new survivor would get a directed case in a new
       file with its own bench entry.
     - sign-off mutants of both names, run 24
   * - V1
     - The SLVT cells carry about half of the cells' leakage at SS (10,379
       SLVT cells leak as much as about 66,100 LVT cells). Moving every LVT
       cell to RVT still leaves about 56% of release 1.3's figure, and the
       plan kept the SLVT cells and the clock tree as they were, so the goal
       of half could not be reached.
     - serious
     - The first measurement gives leakage by flavour, cell group and slack
       band before the flow changes (1,563.5 uW at SS; all LVT to RVT would
       leave 59%). The fixes come from it: a recovery stage on the routed
       layout raises the Vt of cells with slack to spare, SLVT to LVT first.
       Repairs in LVT before SLVT, and moving registers and clock buffers,
       were tried and dropped because they broke margins (run 27). The goal
       is missed: 1,189.7 uW, 76.1% of release 1.3's, in ``signoff/pending``.
     - ``make leakage``, runs 26 and 27; leakage at SS of the release, run 28
   * - V2
     - A weaker driver loses more delay to a tap (3.20 ps/fF in RVT, 2.54 in
       LVT, 2.14 in SLVT at SS), so the costliest tap, 42.9 ps, costs 54 to
       64 ps once its driver is RVT. Recovering to 53 ps and then deriving the
       margin again would leave every endpoint between 53 and 64 to 74 ps
       under the new margin, and repairing them puts SLVT back.
     - serious
     - The 53 ps margin stays for LVT and SLVT drivers. The 42.9 ps tap's
       driver was an LVT cell (``input8583``, ``HB3xp67_ASAP7_75t_L``, in the
       rebuilt release 1.2 layout), so a driver moves to RVT only while every
       path through it keeps 10 + 54 = 64 ps. The tap costs are measured
       again in the rehearsal replay on the new layout.
     - ``flow/recover_config.tcl``, ``make margin-check`` (rule ``rvt``);
       rehearsal replay at both grades, run 29
   * - V3
     - If synthesis mapped to RVT first, the flops and clock buffers could
       follow that choice: an RVT tree puts insertion near 340 ps against the
       350 ps cap with skew near 47 ps, and an RVT SDFHx1 launches 37 ps later
       than an SLVT one on the scoreboard lookups at +40 to +48 ps.
     - serious
     - Synthesis is unchanged. The settings name the clock tree's flavour
       (SLVT) and the registers' flavours (LVT, and SLVT where synthesis put
       47 registers on its worst paths), and the CI floorplan check holds
       both. The recovery leaves registers and clock buffers as they are
       (``recover_registers``, ``recover_clock_tree``): moving them shifted
       the clock arrivals that the port budgets count from.
     - ``scripts/check_floorplan.tcl`` in CI; clock report, run 28
   * - V4
     - The macros are timed from a typical model with a 10% derate, while the
       kit's cells slow by 1.42 from TT to SS, so a real SS macro could read
       about 70 ps later. The LVT logic after the macros holds that 70 ps
       today, and recovery down to the margin would use it up, unseen by
       sign-off, which reads the same model.
     - serious
     - Every SRAM pin keeps at least its release 1.3 setup slack (the worst
       path through the pin) at SS and at FF: the recovery leaves every cell
       in the fan-in of an SRAM path as it is, and the margin check compares
       each pin with release 1.3's. The figures are marked as estimates.
     - ``make margin-check`` (rule ``sram``), runs 27 and 28
   * - V5
     - The plan quoted each cell's worst-state leakage (INVx2 12.3 nW in LVT)
       rather than the state-independent value (9.66 nW). A baseline summed
       one way and the new layout the other would show a 27% cut from the
       method alone.
     - minor
     - Both releases are summed by one script with one rule (each cell's
       state-independent leakage), and the plan quotes the kit's values.
     - ``scripts/leakage.py``, runs 26 and 28
   * - K1
     - The SRAM floor of 53 + 70 = 123 ps counted only the taps on nets under
       100 ps. A net with 100 ps or more is tapped as it is, and such a tap
       cost up to 75.5 ps (``rebuffer6585``, an LVT BUFx2). A read path
       recovered to 123 ps and then tapped keeps 47.5 ps, which passes the
       stage and sign-off (same typical model), while a real SS macro reads
       about 70 ps later.
     - serious
     - The metal-only stage's setup floor on a path that starts or ends at an
       SRAM is 10 ps plus the macro allowance (80 ps for reads, 26 ps for
       inputs). The recovery keeps each SRAM path at the lower of its
       release 1.3 slack and that floor plus the costliest tap there: 156 ps
       for reads through LVT and SLVT drivers, 176 ps through RVT.
     - ``flow/margins.tcl``; ``make margin-check`` (rule ``sram path``); the
       metal-only stage's SRAM floor; run 30
   * - K2
     - The 75.5 ps tap costs about 95 ps at RVT drive (3.20 against
       2.54 ps/fF), so an RVT-driven net at 102 ps, read as it is, keeps 7 ps
       and stops the metal-only stage under its 10 ps floor.
     - serious
     - Nets behind an RVT driver are read as they are only from 106 ps.
       Probe runs of the metal-only stage measured a short and a long tap at
       RVT drive: 8.1 and 124.5 ps (7.2 and 108.0 ps at LVT drive). The
       64 ps margin holds (RVT costs 1.13 to 1.22 times LVT); the 106 and
       100 ps thresholds do not, and 135 and 118 ps are the corrected
       values, open as ``tap_cost`` in ``signoff/pending``.
     - ``eco_tap_slack`` in ``flow/margins.tcl``; probe runs, run 31
   * - K3
     - The worst SRAM read path has 67.4 ps at SS, under the 70 ps allowance,
       so a real SS macro fails it with no change at all, and "no worse"
       keeps that.
     - serious
     - The allowance is derived for each direction from the macro model's
       arcs (reads from the clock-to-output delay, inputs from the setup
       time), and SRAM paths under 10 ps plus the allowance are brought up
       to it by flavour changes before the recovery. The six reads under
       the floor (68.8 to 72.7 ps in the open timer) run from the successor
       lists' SRAMs to ``u_queue.cpl_room[3]`` through SLVT cells alone. Its
       capturing register's move to SLVT raises them to 71.3 to 76.3 ps,
       and delaying its leaf clock broke 29 other SRAM-path floors, so the
       floor is not reached by flavour changes. It stays open in
       ``tb/pending``.
     - ``make margin-check`` (rule ``sram floor``); run 30
   * - K4
     - Registers all to RVT save about 248 uW and the tree all to LVT about
       127 uW, 374 of the 408 uW needed, and the later attempts that the
       plan named (resizing in LVT, RVT-first synthesis) move cells and
       wires and leave no reference for the held endpoints.
     - serious
     - The plan states the budget and the rules for a new closure. The
       correlated recovery of run 30 is the first of the three attempts.
       The tree's levels each broke over 1,200 endpoint floors and stay in
       SLVT.
     - run 30
   * - K5
     - The margin check read only the worst slack through each SRAM pin and
       through each cell, so an RVT cell on a non-worst path to an SRAM pin
       could sit under its floor while both readings pass.
     - minor
     - The check holds every pair of an SRAM pin and a cell on its paths
       (the worst path between them) to the lower of its release 1.3 slack
       and the keep of the cell's flavour. On release 1.4 with one cell on
       a non-worst read path moved to RVT, the old check passed and the new
       one fails 1,450 pairs.
     - ``scripts/sram_paths.tcl``, ``make margin-check`` (rule
       ``sram path``)
   * - K6
     - The CI floorplan check runs at placement, before the tree and the
       recovery, so LVT clock buffers and RVT registers were never checked
       against the settings.
     - minor
     - The flavour checks live in ``scripts/check_flavours.tcl``, which the
       floorplan check sources and ``make signoff`` runs on the final layout
       against the recovery's settings (``make flavour-check``).
     - ``make flavour-check``
   * - K7
     - The plan quoted the worst SRAM input as 63.5 ps for release 1.3;
       that is 1.4's figure, and 1.3's was 63.2 ps.
     - minor
     - The quote is gone; the margin check compares with release 1.3's
       table.
     - ``make margin-check``
   * - P1
     - The input buffer holds a descriptor for ring 2, which is full while its
       head waits for its slot, and behind it one for ring 5, which is empty.
       The ring 5 descriptor waits until ring 2 has room and ``desc_ready``
       stays low, although a blocked ring must never block another ring once
       its descriptors have been accepted.
     - moderate
     - The buffer writes its younger entry first when the older one's ring is
       full and the younger one's ring differs and has room, and keeps the
       order within each ring. ``desc_ready`` is low only while the buffer
       holds two descriptors, and for more than one cycle only while neither
       can be written.
     - directed cases on the top-level testbench
   * - P2
     - The completion queue stays at its allocation margin, with room for one
       allocation and not two, while the processor reads one record per cycle.
       Lane 0, always served first, allocates in every cycle in which rings 0
       to 3 have a job, and lane 1, which then needs room for two, waits for
       as long as that lasts. MIMO and LDPC jobs stop while FFT and channel
       estimation jobs go on.
     - moderate
     - The lanes take turns at the record room and the list queues. When these
       fit only one lane's job, the lane that lost the last such turn goes
       first, so a lane that loses a turn allocates in the next cycle in which
       it could allocate alone. The margins are unchanged. The lane that goes
       first needs room for one record, and the other then room for two, and
       for two list writes when both go to one bank.
     - directed cases on the top-level testbench
   * - P3
     - The core answers a read of ``ID`` with status ok, and a short core
       reset makes it answer the same request again with status reset while
       the ring node still samples under the first acknowledge. The node
       sampled the status twice, into its status flops and into the enable of
       its data capture, so the two samples could differ. The answer then
       carried status ok with the request's data field in place of 0x4E53, or
       status reset with the register's value.
     - moderate
     - The node samples the status once, into its status flops, and captures
       the response data into a register of its own at every capture. At the
       send the captured status chooses that register for an ok answer and
       the request's data field for any other.
     - the crossing entry of the response status names the status flops as
       its only destination
