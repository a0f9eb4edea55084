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
