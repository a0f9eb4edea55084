Run 11: two allocation lanes
============================

The workload of run 08 gave 1,000 jobs per kcycle on one seed only, by
rounding 49,997 jobs in 50,000 cycles. Other seeds gave 995 to 999, because
allocation ran at exactly the descriptor rate: every cycle in which the one
allocation port waited (for a slot, a context half or room in the completion
queue) was lost for good, and the backlog in the rings grew. The block now
allocates in two lanes, rings 0 to 3 and rings 4 to 7, each with its own pick,
two-entry buffer and scoreboard port, so it can allocate two jobs of different
classes per cycle and catch up after a stall (*Narthex-SEQ design plan*,
Allocation). The change went through a review of its own (rows L1 to L9 of
*Narthex-SEQ design review*).

The workload run now measures six windows of 50,000 cycles: the standard mix
on five seeds and the heaviest mix of the specification, each rate rounded
down with the change of the backlog counted, and it fails when the mean
backlog grows by more than four jobs from the first half of a window to the
second. On the RTL of commit 5137fd8 (one allocation port) the heaviest window
drifts by 7.4 jobs and the run fails; on commit 491ab54 (two lanes) it passes:

====== ================= ========= ========= ========== ==================
Window Mix               Named per Rate      Drift      Most records
                         job                 (jobs)     waiting
====== ================= ========= ========= ========== ==================
1      standard, seed 1  1.25      1000      +0.2       40
2      standard, seed 2  1.25      1000      +0.2       38
3      standard, seed 3  1.25      1000      +0.3       43
4      standard, seed 4  1.24      1000      -0.4       39
5      standard, seed 5  1.25      1000      -0.1       46
6      heaviest          1.50      1000      -1.9       48
====== ================= ========= ========= ========== ==================

``desc_ready`` stayed high in every cycle, the mean backlog was 21 to 31
jobs, and completion to issue stayed at 10 cycles. Over 60 windows of each mix
the drift stayed within -2.5 to +2.8 jobs with two lanes, against +4.3 to
+32.9 on the heaviest mix with one lane, which is where the tolerance of four
jobs comes from.

Synthesis at 8 threads gives 64,015 cells (65,965 with the barred inverting
gates of run 10, 64,788 for run 08). The lanes cost about 600 cells in the
ring manager, 400 in the scoreboard's second allocation lookup, 300 in the
list queues and 400 in the completion queue. The context write buffer is now
one module, used by the window and the issue port.

Whole sign-off of the RTL of commit 491ab54 and the flow of 2371562, with the
bench while its seed fixes were being made, on the layout folder
``build/flow_lanes``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  record       14 of 18 items passed
           fail cell_area_um2: 9851.5, recorded as 10530 (within 211)
   figures: setup_slack_ns=0.036636 hold_slack_ns=0.00971 power_mw=114.02
   SIGNOFF FAIL narthex_seq (not signed off): 27 passed; failed: mutants, record

========================= =========== ===========
Figure                    Run 08      Run 11
========================= =========== ===========
Setup, SS, func (s)       +33.7 ps    +36.6 ps
Hold, FF (s)              +10.1 ps    +9.7 ps
Placed cells (s)          79,111      77,769
Cell area (s)             10,531 um2  9,852 um2
Hold buffers              3.64%       3.72%
SLVT share                5.27%       3.69%
Static IR drop (s)        0.87%       0.70%
Power (s)                 not kept    114.0 mW
========================= =========== ===========

The record check compares with ``runs/signoff.csv`` of run 08, and the
design has changed since, so it is renewed by the next whole run. Hold fell by
0.4 ps because the ECO repairs hold to a fixed margin on the router's timer,
and on this netlist sign-off read its worst endpoint (scoreboard slot word to
slot word) 0.7 ps below the router. The ECO margin is raised from 10 to 12 ps
for the next run. The five surviving mutants get tests of their own, except
one that changes a ring's write enable during a read and cannot be seen at the
ports, since the macro returns the old word and an entry is never read twice.
