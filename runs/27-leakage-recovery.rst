Run 27: leakage recovery, attempts a to i
=========================================

Each attempt ran a recovery stage (``flow/recover.tcl``) on the routed layout
after the timing ECO, timed on the parasitics that the hand-off extraction
writes, with the constraints of both modes read again after them. Leakage is
that of ``scripts/leakage.py`` on the stage's DEF (fill carries no leakage),
in uW at SS. Release 1.3 measures 1,563.5 uW (run 26) and the goal is
781.8 uW. Attempts a to g ran on a layout that was not release 1.3's (see
below); attempts h and i ran on release 1.3's.

Rules that every attempt keeps, checked after each round of moves:

- a cell moved to RVT keeps 74 ps (attempts a and b) or 64 ps (c to h) of
  setup slack through it at SS under the 950 MHz constraints. The 42.9 ps tap
  of run 23 had an LVT driver (``input8583``, ``HB3xp67_ASAP7_75t_L``, read in
  release 1.2 rebuilt from its commit, whose final DEF matches that release's
  checksum ``aeed84c8...``), so its cost at RVT drive is 42.9 x 3.20 / 2.54 =
  54 ps and the margin 10 + 54 = 64 ps; attempts a and b used the SLVT case
  before that was read;
- every endpoint keeps 53 ps, or its slack before the stage where that was
  lower, to within 0.001 ps;
- every SRAM pin keeps its setup slack before the stage (the worst path
  through it), to within 0.001 ps;
- the worst hold slack keeps 11 ps;
- no new slew, load or fanout violation.

A move that breaks a rule is taken back. Attempt a takes back every move of
the round in the fan-in of a failing endpoint and on the leaf clock nets of
the registers there; later attempts trace the failing endpoint's worst path
and take back the moves on it and next to it (drivers of its side inputs,
loads of its nets, registers on its leaf clock nets), and the whole fan-in
only when none of those moved. A round that still breaks a rule after ten
passes is taken back whole. ``make margin-check`` then holds the final
layout to the rules against release 1.3's table in sessions of one corner,
as sign-off times.

============ ===================================================== ========= ======= ============== =========================
Attempt      What changed                                          SS (uW)   Share   RVT/LVT/SLVT   Outcome
============ ===================================================== ========= ======= ============== =========================
a            logic and registers, SLVT to LVT then LVT to RVT,     990.1     63.3 %  48,302 /       step
             rounds by slack threshold, batches of 400;                              25,180 / 6,575
             takebacks over the whole fan-in
b            takebacks traced along the worst path; clock          926.0     59.2 %  49,447 /       step
             buffers SLVT to LVT in rounds of 8 (136 moved)                          24,256 / 6,354
c            repairs in LVT before SLVT at every stage, then the   837.3     53.5 %  45,699 /       dropped: 153 endpoints
             recovery of d                                                           31,558 / 4,378 under 53 ps, hold buffers
                                                                                                    417.2 um2
d            64 ps RVT margin; rounds of one cell of each group    983.5     62.9 %  45,859 /       dropped: kept less
             of equal slack, dropping every cell of a round                          27,696 / 6,502
             taken back
e            b with the 64 ps margin, then rounds of one cell a    865.5     55.4 %  52,289 /       dropped: 90 endpoints
             group; clock rounds of 4 (164 moved)                                    22,013 / 5,755 under 53 ps
f            registers, clock tree and port-path cells keep        1,124.8   71.9 %  38,715 /       dropped: 78 endpoints
             their cells                                                             34,981 / 6,361 under 53 ps
g            the whole fan-in of every port path keeps its cells   1,158.7   74.1 %  36,212 /       dropped: 78 endpoints
                                                                                     37,111 / 6,734 under 53 ps
h            g on release 1.3's layout: the stages up to the       1,155.8   73.9 %  35,473 /       dropped: 21 SRAM pins
             timing ECO read LVT and SLVT alone                                      37,112 / 7,131 under their slack
i            h, and the whole fan-in of every SRAM path keeps its  1,189.7   76.1 %  30,972 /       release candidate:
             cells                                                                   41,425 / 7,319 every rule holds
============ ===================================================== ========= ======= ============== =========================

Attempts a to g were not on release 1.3's layout
-------------------------------------------------

The flow read the RVT LEF and Liberty in every stage, barred from the repairs,
and that alone changed global placement: a fresh build of release 1.3's commit
gives another placed DEF than the flow of attempts a to g. An earlier check had
compared the ECO stage's DEF with release 1.3's while the stage was still
running, and read the old file. The attempts therefore recovered a layout that
was closed anew at 950 MHz, whose tree and port paths differed from 1.3's: on
attempt g's layout the capture clock of ``u_monitors.aborted[4]`` arrived
1,246.4 ps against 1,253.8 ps and its setup time was 26.8 ps against 15.2 ps,
which no recovery move had touched. Commit 31d98f3 has the stages up to the
timing ECO read LVT and SLVT alone; rebuilt, the placed, stitched and detailed
DEFs equal those of a fresh build of release 1.3 and the ECO DEF equals
release 1.3's.

What the dropped attempts showed
--------------------------------

- Attempt c (repairs in LVT first) reached the lowest figure, but its timing
  ECO left 417.2 um2 of hold buffers against release 1.3's 383.4 um2, and its
  recovered layout had 153 endpoints under 53 ps against 54: the completion
  port paths down to +20.6 ps against +28.3 ps and 57 release-arbitration
  endpoints newly under the margin.
- Attempt e broke the margins through the port budgets. They count from a
  register near the mean clock arrival, which sign-off picks anew on the
  layout that it reads, with one corner loaded. The recovery session loads
  both corners and picks another register, so its slack at the ports differs
  from sign-off's by up to 11 ps either way (on release 1.3,
  ``u_monitors.aborted[4]`` reads +35.6 ps there against +46.4 ps at
  sign-off, ``u_queue.cpl_room[3]`` +38.9 against +28.3 ps). Moving registers
  (their clock pins load the leaf buffers) and clock buffers moved the clock
  arrivals and the register picked, which the session did not see. From
  attempt f on, registers, clock buffers and port paths keep their cells.

Attempts h and i
----------------

On release 1.3's layout (commit 31d98f3) the recovery of attempt h kept all
54 endpoints under 53 ps at or above their release 1.3 slack and every other
endpoint at 53 ps, but ``make margin-check`` found 21 SRAM pins below their
release 1.3 slack: three at the fast corner, by up to 1.6 ps
(``g_class[0].u_context_low.u_macro/rd_out[23]``, 521.87 to 520.27 ps), which
the stage does not time for setup on its own, and 18 at the slow corner by
under 0.01 ps, slew passed on from moves beside the paths. Attempt i
(commit 0542cff) keeps every cell in the fan-in of an SRAM input or of an
endpoint that an SRAM output reaches, and every rule holds:

.. code-block:: text

   make margin-check
   setup endpoints under 53.0 ps at SS: 54 now, 54 in the reference
   cells in RVT: 30972
   hold worst: func_ss 30.01 ps, func_ff 11.10 ps, shift_ff 11.10 ps
   ports        50 under the margin, worst 28.3 ps (release 1.3: 50, 28.3 ps)
   scoreboard    4 under the margin, worst 39.1 ps (release 1.3: 4, 38.8 ps)
   SRAM pins    macro reads worst 67.4 ps SS, 366.9 ps FF; macro inputs 63.5 ps SS, 445.8 ps FF
   PASS every rule holds

Of the 79,716 cells, 39,348 could move: 21,688 lie in SRAM paths' fan-in,
12,998 in port paths' fan-in, 3,773 more are registers, 755 clock cells and
1,154 spare cells and ties. 30,972 moved to RVT and 3,060 SLVT cells to LVT
or RVT. By cell group, at SS, in uW:

==================== ================= ================= ================= =========
Group                RVT               LVT               SLVT              All
==================== ================= ================= ================= =========
logic                27.2 (25,796)     157.7 (21,740)    236.7 (3,931)     421.6
registers            0                 290.0 (11,440)    7.7 (47)          297.6
clock tree           0                 0.3 (11 gates)    150.4 (744)       150.7
hold buffers         1.8 (2,564)       11.8 (2,824)      1.2 (14)          14.8
repair buffers       4.9 (2,327)       40.3 (3,158)      218.6 (2,536)     263.7
port buffers         0                 14.3 (1,098)      12.3 (47)         26.6
scan-enable buffers  3.2 (285)         0                 0                 3.2
spare cells, ties    0                 11.5 (1,154)      0                 11.5
==================== ================= ================= ================= =========

The standard cells leak 1,189.7 uW at SS (76.1% of release 1.3's), 160.4 uW
at TT and 97.9 uW at FF; release 1.2 measured 1,172.6, 142.3 and 83.1 uW.

What limits the figure
----------------------

The rules hold the slack of the SRAM paths and of the port paths to
0.001 ps of release 1.3's, and a move anywhere in a path's fan-in can change
it through slew and load, so the recovery leaves the 34,686 cells in those
fan-ins as they are (their leakage was not summed apart). The registers (298 uW, 19% of
release 1.3's figure) and the clock tree (151 uW) keep their cells because
their clock pins set the clock arrivals that the port budgets count from, and
sign-off picks its reference register anew on the layout it reads; the
stage's two-corner session cannot follow that pick (attempt e). SLVT keeps
627 uW on the paths under about 60 ps, where one step to LVT breaks the
53 ps margin; only sizing in LVT in place of the SLVT swap, which changes
footprints, could reach it, and attempt c broke the port paths and the
hold-buffer area doing so.

The goal of half of release 1.3's figure is missed: the best figure that
keeps every rule is 1,189.7 uW, 76.1%, and it stands in ``signoff/pending``
as ``leakage_goal``. Attempt e, with registers, clock buffers and the cells
beside the held paths free to move, reached 865.5 uW on the layout of
attempts a to g, about 320 uW below attempt i, but broke the port margins.
Reaching that leakage under the rules needs a recovery session that times
the ports as sign-off does, one corner at a time with the constraints read
again after each round, which this stage does not do.

What was not checked
--------------------

Attempts a to g ran the recovery stage only; none was signed off, and their
figures come from code that the repository holds only in attempt h's form.
Attempt c's margins were read on its recovery DEF with the hand-off
extraction, not at sign-off.
