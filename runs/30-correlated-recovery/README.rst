Run 30: a leakage recovery timed as sign-off times
==================================================

Release 1.4's recovery read its rules in a session with both corners loaded,
and so picked other reference registers for the port budgets than sign-off
does, and it froze every cell that such a reading could have misjudged. This
run times every figure that a rule reads in sessions of one corner and one
constraint file, and first measures how far those readings lie from
sign-off's.

Correlation on release 1.4's layout
-----------------------------------

``scripts/timing_table.tcl`` opens a session as ``flow/session.tcl`` opens
every timing session of the recovery: the corner's Liberty with the run-time
copies of the sequential cells, the DEF, the hand-off parasitics, then the
constraints, which pick the port budgets' registers on those parasitics. It
writes the setup and hold slack of every endpoint, and
``scripts/correlate.py`` compares them with the facts that the release runs
of run 28 wrote (``timing/func/SS`` and ``FF``). Release 1.4's final DEF and
hand-off SPEF were read; the SPEF equals the one that sign-off extracted but
for its date line.

The session was opened in both tools that the flow has. The open timer
(OpenROAD, the tool that sign-off runs) agrees to the printed 0.01 ps on every
endpoint at both grades and corners, and picks the same registers. The
router's own timer, with the same script and files, does not:

======================== ========== ============== ====================
Reading                  Open timer Router's timer Router's timer, ports
                                                   under 100 ps
======================== ========== ============== ====================
950 MHz, SS, setup       0.00       -24.53         -0.87 (112 endpoints)
950 MHz, SS, hold        0.00       -31.09         
950 MHz, FF, setup       0.00       -14.04         none under 100 ps
950 MHz, FF, hold        0.00       -15.80         
850 MHz, SS, setup       0.00       -24.53         -0.53 (5 endpoints)
850 MHz, FF, hold        0.00       -15.80         
Reference registers      the same   others at SS and FF
======================== ========== ============== ====================

The table gives the largest difference to sign-off over every endpoint, in
ps. The router's timer reads up to
24.5 ps less setup slack (``scan_out[7]``) and 31.1 ps less hold slack
(``u_monitors.abort_candidate[3]``, a path through RVT cells) and picks
``g_class[3].u_window.order[6]`` where sign-off picks
``g_class[0].u_window.u_buffer.data[43]`` at SS. The cause inside that tool
was not isolated. The recovery therefore times with the open timer in every
session, and the router's session only puts the moves into the database
(``flow/recover_apply.tcl``). The reports are in this folder:
``narthex_seq*_release_1.4.rpt`` (open timer) and
``router_timer_*_release_1.4.rpt``, each with the worst endpoint of every
class and every port endpoint under 100 ps.

The timing ECO stage keeps its result, so that the layout up to it stays
release 1.3's. It reads timing in the router's session with both modes at
both corners. On its own database and parasitics, against the open timer's
one-corner sessions of the same layout, it reads the 112 port endpoints
under 100 ps within 0.86 ps (``u_queue.record_margin``), the output ports up
to 24.6 ps pessimistic in setup (``scan_out[7]``, ``eng_mimo_context[59]``)
and up to 14.4 ps pessimistic in hold (``scan_out[8]``,
``eng_ldpc_context[98]``), and the worst setup at 28.26 ps against 28.79 ps.
Every difference at the ports lies on the safe side for that stage, whose
repairs aim at margins it reads as smaller than they are.

The recovery
------------

``flow/recover.tcl`` now runs in the open timer on the timing ECO's DEF and
its parasitics (``flow/handoff_extract.tcl``), with its own session at SS
under the 950 MHz constraints and child sessions at FF (functional and
shift) and, while the clock tree moves, TT (``flow/recover_session.tcl``).
Every rule is read in the session of its corner. After a round that moves a
register or a clock buffer every session reads the constraints again, so
the port budgets count from the register that sign-off would pick on that
layout. The stage writes its moves (``moves.tsv``), and
``flow/recover_apply.tcl`` puts them into the router's database. The
sessions' endpoint tables before any move are kept beside the stage
(``build/flow/recover/tables``); on the ECO's layout they read the worst
setup 28.79 ps at SS and the worst hold 11.20 ps at FF in both modes, the
figures of release 1.3's sign-off.

Each attempt starts from the timing ECO's layout, release 1.3's up to
there, and every attempt before g was stopped by hand; their logs are the
source of the rows. Leakage is ``make leakage`` on the final DEF, in uW at
SS; release 1.3 measures 1,563.5 and 1.4 1,189.7.

======= =============================================================== ============================================
Attempt What ran                                                        Outcome
======= =============================================================== ============================================
a       the clock tree first, level by level from the sinks, each       every level taken back: 682 leaf buffers
        level measured at SS, TT and FF                                 broke 1,313 endpoint floors, the 47 of
                                                                        level 1 broke 1,546, the 4 of level 2
                                                                        took the worst port path from 28.8 to
                                                                        24.3 ps, the 6 of level 3 broke 1,288;
                                                                        stopped after level 3
b to e  no tree; the SRAM floors raised, then logic in rounds by        the floors: see below. Rounds of 553 to
        slack threshold, failures traced 40 a pass                      4,153 moves broke hundreds of endpoints
                                                                        held to their own slack (the 54 under
                                                                        53 ps and the SRAM pins under their keep),
                                                                        often by hundredths of a picosecond
                                                                        (``u_queue.cpl_room[3]`` 32.412 to
                                                                        32.377 ps), and were taken back whole
                                                                        after six
                                                                        passes; four to eight minutes a round,
                                                                        stopped
f       failures with no move near them no longer take the round back   the same; stopped
        whole
g       the cells in the fan-in of the held endpoints and beside it,    1,396.4 uW: 319 cells SLVT to LVT, 1,130
                                                                        registers and 14,841 logic cells LVT to
                                                                        RVT; every rule holds, but more than
                                                                        release 1.4's 1,189.7 uW
        and downstream of the held SRAM pins and cells, keep their
        flavour: 60,581 cells; 16,074 logic cells and 1,185 registers
        may move
h       g, with only the held SRAM cells themselves kept rather than    30,758 cells kept; its SLVT-to-LVT rounds
                                                                        (1,174 and 3,081 moves) were each taken
                                                                        back whole after six passes, 15 minutes
                                                                        a round; stopped
        everything downstream of them
======= =============================================================== ============================================

The SRAM floors
---------------

Six reads lie under the 80 ps floor on the ECO's layout, all from the
successor lists' SRAMs (``g_list[0]`` and ``g_list[1]``, ``rd_out[54..56]``)
to ``u_queue.cpl_room[3]``, at 68.8 to 72.7 ps. Every cell on those paths is
SLVT but the capturing register. Moving it to SLVT raises them to 71.3 to
76.3 ps (and the worst port path, which ends at the same register, from
28.8 to 32.4 ps). Delaying the capture by its leaf clock buffer in LVT broke
29 floors of other SRAM paths (cells at 83.7 ps that may not lose slack), so
it was taken back and is left out (``recover_capture_leaves``). The floor is
not reached by flavour changes; ``signoff/pending`` lists it as
``sram_floor``.

Attempt g
---------

Attempt g is the only one that ran to its end (``attempt_g_moves.log``). It
ran the scripts of commit 41fbe7d with two checks more, which were then
taken out because each compared two fresh readings of the constraints with
each other: a stale-table note at register rounds and a final comparison of
the registers picked. Neither changed a move.
Its held set is 64 endpoints (the 54 under 53 ps of release 1.3 and the ten
that the raise and the register moves left there) and 3,110 SRAM pins and
outputs of SRAM-path cells under their keep; the cells around them that keep
their flavour are 60,581 of the 77,807 candidates. What moved:

Tried counts a cell once for each round that tried it.

========================= ======= ======= ============================================
Step                      Tried   Kept    Worst setup at SS after (ps)
========================= ======= ======= ============================================
SRAM floor raise          1       1       32.4 (the capturing register of the reads)
logic SLVT to LVT         491     319     32.4
registers LVT to RVT      1,228   1,130   33.7; later rounds broke the held port paths
logic LVT to RVT          19,158  14,841  33.7
========================= ======= ======= ============================================

Registers move the mean clock arrival that the port budgets count from, so
every register round moves every port path. The first two rounds happened to
give the held port endpoints slack (28.8 to 33.7 ps at the worst); the rest
took it away and were taken back.

============== ========== ======== ======== ========================= =============
Layout         SS (uW)    TT (uW)  FF (uW)  RVT / LVT / SLVT cells    SLVT share
============== ========== ======== ======== ========================= =============
Release 1.2    1,172.6    142.3    83.1     0 / 95.35 / 4.65 %        4.65 %
Release 1.3    1,563.5    211.4    128.2    0 / 86.98 / 13.02 %       13.02 %
Release 1.4    1,189.7    160.4    97.9     38.85 / 51.97 / 9.18 %    9.18 %
Attempt g      1,396.4    192.0    117.6    20.03 / 67.34 / 12.62 %   12.62 %
============== ========== ======== ======== ========================= =============

``make leakage``, ``make margin-check`` and ``make flavour-check`` ran on
attempt g's final layout (``attempt_g_*``): the margin check passes every
rule but the SRAM floor, whose six misses are listed (``OPEN``); 48
endpoints lie under 53 ps (54 in release 1.3), hold is 11.10 ps at FF, and
the flavour check passes (clock tree SLVT, 1,130 registers in RVT). Those
two checks read the router's timer in this run. They now time in the open
timer (``scripts/endpoint_slack.tcl``, ``scripts/sram_paths.tcl``,
``scripts/cell_slack.tcl``), and release 1.3's tables were written again
with it: the same 54 endpoints under 53 ps, ports at 28.79 ps, worst SRAM
read 67.69 ps and input 63.26 ps. On release 1.4 that check fails only the
six SRAM floor misses, and its tables equal sign-off's within the 0.001 ps
of their rounding. The SRAM path table now takes about 80 minutes a layout
(18 s in the router's timer), which makes ``make margin-check`` about
90 minutes long. Attempt g was not re-checked with it, and was not signed
off.

Reading the constraints again
-----------------------------

``scripts/stale_reading.tcl`` shows what the rounds would read had the
constraints not been read again. A session of the timing ECO's layout at SS
reads the constraints, which count the core clock's port budgets from
``g_class[0].u_window.u_buffer.data[43]`` and the ring clock's from
``u_ring_node.cfg_out_data[26]``, takes attempt g's 16,132 moves and writes
its table; then it reads the constraints again, which now pick
``u_llr.station2_data[56]`` and ``u_ring_reset.stage2``, and writes it once
more. The stale reading differs on 2,347 port endpoints by up to 1.24 ps
(``cq_data[46]``), and reads the worst path, ``cpl_mimo_valid`` to
``u_queue.cpl_room[3]``, at 32.42 ps against 33.65 ps. The table read again
equals the recovery's own last table on every endpoint.

What limits the round
---------------------

The SLVT cells hold 792.5 uW of attempt g's 1,396.4 uW, 56.8%, and 6,111 of
the 10,061 sit in logic. Repairs put them on the paths nearest the limit,
which are the held ones: the port paths under 53 ps, the scoreboard
lookups and the SRAM paths under their keep. A held path may get no worse
by even 0.001 ps, and a flavour change in its fan-in or beside it moves it
by hundredths of a picosecond through slew and pin load, so those cells
cannot move, and the rounds that tried them were taken back whole. The
clock tree broke over 1,200 held endpoints at every level, and registers
shift the port budgets' reference. The goal stays listed in
``signoff/pending`` as ``leakage_goal``; attempts that differ in kind (a
new closure that repairs in LVT, or synthesis in RVT first) are next.

What was not run
----------------

No sign-off ran on any attempt of this run, the rehearsal was not replayed
on it, and the hand-off views were not renewed; release 1.4 stays the
release. The probe runs of the metal-only stage at RVT drive ran on release
1.4's layout (run 31) and found the 106 ps threshold too low.
