Run 21: the released 1.2 layout timed at 950 MHz, by class and by stage
=======================================================================

As the first step of the faster grade we timed the layout of release 1.2
(commit d11f0ef, the final DEF of run 19) with the 950 MHz constraints
(``constraints/func_950.sdc``) and the limits of ``narthex_seq_950``. Nothing
was built or changed. Sign-off's timing ran on the released build folder:

.. code-block:: text

   signoff run signoff/narthex_seq_950.toml --only timing -D flow=/var/cache/narthex/r19/flow --out build/signoff/m950 -j 4

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 544 s
   PASS  parasitics   3 of 3 items passed, 549 s
   FAIL  slack        35 of 36 items passed, 551 s
           fail setup/func/SS: -0.063792 ns (at least 0), g_class[1].u_window.refill_pointer[2]$_SDFFE_PP0P_/QN to g_class[1].u_window.mask_nonempty$_SDFF_PP0_/D; 157 of 24705 endpoints miss, by 2.307 ns in all
   PASS  corners      11 of 11 items passed, 551 s

Setup fails only in ``func`` at SS. The same layout reads +130.8 ps at TT and
+202.5 ps at FF, and ``shift`` passes everywhere. Hold is +10.9 ps at FF, as
at 850 MHz, since no hold bound moved with the grade. The review of the grade
had estimated about -69 ps on the register paths and about -7 ps on the worst
port path, and sign-off reads -63.8 and -6.8 ps.

=============================== ============= =============
Figure                          850 MHz       950 MHz
                                (run 19)      (run 21)
=============================== ============= =============
Setup, SS ``func`` (ps)         +55.2         -63.8
Failing setup endpoints         0             157
Total negative slack (ps)       0             -2,307.0
Setup, TT and FF ``func`` (ps)  pass          +130.8, +202.5
Hold, FF (ps)                   +10.9         +10.9
=============================== ============= =============

How the endpoints were sorted
-----------------------------

``scripts/timing_classes.py`` reads the ``sta.tsv`` of one mode and corner
(the slack of every endpoint's worst path, with its startpoint, and the clock
arrival of every register) and sorts the endpoints under a threshold
(``--below``, 0 ps by default) by class and by stage of the
completion-to-issue chain:

.. code-block:: text

   python3 scripts/timing_classes.py build/signoff/m950/timing/func/SS/sta.tsv

The classes are tried in this order, and an endpoint goes to the first that
matches, so every endpoint lands in exactly one. The script reports how many
also matched a later class (five port paths into the release engine's input
buffer here). An endpoint that matches none is counted under "others" and
listed.

==================== ===============================================================
Class                Rule
==================== ===============================================================
ports                starts or ends at a port
macro reads          starts at a macro's ``rd_out``
macro inputs         ends at a macro's ``addr_in``, ``wd_in``, ``ce_in`` or ``we_in``
deadline comparisons starts at a monitor's ``deadline`` or ends at its ``expired``
                     flag, the two ends of the timebase comparison
scoreboard lookups   ends at a scoreboard write-back register that takes a lookup's
                     result (``write_word``, ``write_valid``, ``ready_valid``,
                     ``alloc_ready_valid``, ``release_error_valid``,
                     ``count_error_valid``)
release arbitration  ends at the release engine's input buffer, grant pointer,
                     second stage (``stage_*``) or list write queues
ready windows        ends in a ready window
==================== ===============================================================

The last two classes hold 127 endpoints that would otherwise fall under
"others". Each stage is the edge at which the chain's value reaches a
register, counted from the edge that takes the completion into the release
engine (edge 0). A path that runs from stage N to stage N+1 is cycle N of
the chain. Registers that hold state for every job (the ready mask, the
queue's room flags, the list write queues) are off the chain.

===== ==================================================================== ======================================
Stage Registers                                                            Step whose result the stage holds
                                                                           (*Narthex-SEQ design plan*,
                                                                           Completion to issue)
===== ==================================================================== ======================================
0     release engine input buffer and ``pending``, monitor ``held``         completion in the port register
      (freed)
1     release engine ``stage_*``, successor list macros (address)          arbitration, list read
2     ``release_slot``, ``release_source``, successor word queue           successor word registered
3     scoreboard write-back registers                                      result of the counter lookup
4     ``slot_word``, window insert stage, low context macros (address)     counter update, deadline read
5     window entries, order matrix and valid flags                         insert and comparisons done
6     monitor ``held``, ``slot``, ``deadline``, issue port read stage,     pick, monitor taken
      high context macros (address)
7     issue port output queue                                              context in the port register
===== ==================================================================== ======================================

The lookup, the counter update, the insert with its comparisons and the pick
fall in cycles 2, 3, 4 and 5 as the plan puts them. At the two ends the plan
counts one cycle more than the registers: the arbitration runs in cycle 0
from the input buffer, and the high context read in cycle 6, so
``eng_C_valid`` rises at edge 7. The latency run counts from the cycle in
which the completion is offered at the port and reads 8 for the first pair.

The script stops with a message and exit status 1 on a missing file, on a line
it cannot parse and on a file without sign-off's end record. It was seen to
fail on a copy of the ``func/SS`` file with the worst slack line cut after its
fifth field, on the first 5 MB of that file and on a path that does not exist:

.. code-block:: text

   timing_classes: /var/cache/narthex/h4/truncated_line.tsv:7922: cannot parse slack record 'slack\tmax\tsetup\t0\t-0.063792'
   timing_classes: /var/cache/narthex/h4/truncated_file.tsv: no end record, the timing run did not finish
   timing_classes: /var/cache/narthex/h4/missing.tsv: no such file

By class
--------

.. code-block:: text

   func SS: 157 of 25517 setup endpoints (812 of them output ports) under 0 ps, negative total -2307.0 ps

   Class                  Count   Worst    Total  Launch Capture  Worst endpoint <- startpoint
   ports                     10    -6.8    -37.8       -    +0.2  u_queue.promised[8]$_SDFF_PP0_/D <- cpl_mimo_valid
   macro reads                3   -50.0    -94.9       -    -0.9  u_queue.cpl_room[3]$_SDFF_PP1_/D <- g_list[1].u_list.u_macro/rd_out[54]
   macro inputs               9   -39.5   -234.6    +7.1       -  g_list[1].u_list.u_macro/addr_in[0] <- u_monitors.slot[80]$_DFFE_PP_/QN
   deadline comparisons       0       -        -       -       -
   scoreboard lookups         8   -39.7   -193.3    -0.1    -2.3  u_scoreboard.alloc_ready_valid[0]$_SDFF_PP0_/D <- u_release.release_slot[3]$_DFF_P_/QN
   release arbitration      123   -34.5  -1531.5    +7.1    -3.7  u_release.stage_word[4]$_DFF_P_/D <- u_monitors.slot[80]$_DFFE_PP_/QN
   ready windows              4   -63.8   -215.0    -7.8    -7.3  g_class[1].u_window.mask_nonempty$_SDFF_PP0_/D <- g_class[1].u_window.refill_pointer[2]$_SDFFE_PP0P_/QN
   others                     0       -        -       -       -

Sign-off counts 24,705 endpoints, which are the script's 25,517 less the 812
output ports, and none of those fails. The ten port paths come from
``cpl_mimo_valid`` into the queue's record reservations (3), from
``cpl_C_data`` into the release engine's input buffer and ``pending`` (5) and
into the monitors' held flags (2). One register, ``u_monitors.slot[80]`` (bit
8 of monitor 8's slot), starts 132 of the 157 paths: all of the release
arbitration and all of the macro inputs. The four ready windows fail on the
same refill path.

By stage
--------

The script's stage table, for the failing endpoints:

.. code-block:: text

   Start stage  End stage  Count   Worst  Worst endpoint <- startpoint
   off chain    off chain      4   -63.8  g_class[1].u_window.mask_nonempty$_SDFF_PP0_/D <- g_class[1].u_window.refill_pointer[2]$_SDFFE_PP0P_/QN
   1            off chain      3   -50.0  u_queue.cpl_room[3]$_SDFF_PP1_/D <- g_list[1].u_list.u_macro/rd_out[54]
   2            3              8   -39.7  u_scoreboard.alloc_ready_valid[0]$_SDFF_PP0_/D <- u_release.release_slot[3]$_DFF_P_/QN
   6            1             66   -39.5  g_list[1].u_list.u_macro/addr_in[0] <- u_monitors.slot[80]$_DFFE_PP_/QN
   6            off chain     66   -20.1  u_release.list_queue_word[127]$_DFFE_PP_/D <- u_monitors.slot[80]$_DFFE_PP_/QN
   port         off chain      3    -6.8  u_queue.promised[8]$_SDFF_PP0_/D <- cpl_mimo_valid
   port         0/6            2    -5.9  u_monitors.held[7]$_SDFFE_PP0P_/D <- cpl_chest_data[13]
   port         0              5    -4.4  u_release.input_list[2]$_DFFE_PP_/D <- cpl_chest_data[13]

A path from stage 6 to stage 1 is the abort of a running job. The monitor
took the job's slot at its issue (edge 6 of the job's own chain), and an
expired monitor's request enters the release arbitration with that slot.
A completion's own arbitration, from the input buffer to the list address,
passes with +19.7 ps. It was timed in our own session (below), because
``sta.tsv`` keeps only each endpoint's worst path.

The worst endpoint of each stage, whatever its startpoint, shows where a cycle
has room. Every path of a cycle has at least this slack:

===== ============================= ============ ================================================================
Stage Cycle ending there            Worst (ps)   Worst path
===== ============================= ============ ================================================================
0     completion accepted           -5.9         ``cpl_chest_data[13]`` to ``u_monitors.held[7]``
1     arbitration, list address     -39.5        abort request from ``u_monitors.slot[80]`` (completions +19.7)
2     list read                     +58.7        list ``rd_out[55]`` to ``u_release.word_source[11]``
3     counter lookup                -39.7        ``release_slot[3]`` to ``alloc_ready_valid[0]``
4     counter update, deadline read +82.3        window ``valid_count`` to ``forward_deadline``; ``slot_word``
                                                 +170.6 at worst, low context address +137.0
5     insert and comparisons        +77.8        low context ``rd_out[2]`` to ``order[21]``
6     pick, monitor taken           +35.6        port ``queue_count`` to a monitor's ``deadline``
7     high context read             +61.4        ``eng_fft_ready`` to ``queue_data[86]``
===== ============================= ============ ================================================================

Worst paths
-----------

The worst paths of three classes are in sign-off's ``setup.rpt``, which lists
the five worst of each group. For the wire delays and the rest we timed each class's
worst endpoint with ``report_checks -to`` in our own OpenROAD session on 4
threads: the released DEF and the kit's LEF, sign-off's Liberty list, its
``effective.sdc`` (read in ns) and its SS SPEF, with OCV. It reproduces
sign-off's slack on every path to 0.1 ps. Levels count the cells after the
launch register or macro. Cell delay includes the launch clock to output, and
wire delay is the sum of the interconnect delays to each input pin. Clock
arrivals are the path report's late launch and early capture, with the
pessimism removal, and the script's arrival against the mean of all core
registers (210.9 ps, midway).

===================== ====== ====== =========== ================== ================== ============== ===================================================
Class                 Slack  Levels Cell / wire Launch, capture    Against the mean   LVT / SLVT     Main contributors
                      (ps)          (ps)        less CRPR (ps)     (launch, capture)  cells
===================== ====== ====== =========== ================== ================== ============== ===================================================
ready windows         -63.8  33     1042 / 15   218.4, 188.2, 23.3 -7.8, -7.3         19 / 15        the rotating search of the 128-bit mask and the
                                                                                                     OR of ``mask_next``: eleven OR cells of 18 to 49
                                                                                                     ps (424 ps together), an INVx8 to 43 loads
macro reads           -50.0  28     994 / 28    222.8, 194.1, 8.0  macro, -0.9        10 / 18        the list bank's access (240 ps, derated typical
                                                                                                     view) into 15.8 fF, then the successor count
                                                                                                     through the release start into the queue's
                                                                                                     reservation sum (three full adders)
macro inputs          -39.5  24     933 / 41    235.3, 194.9, 8.0  +7.1, macro        8 / 17         launch QN 113.8 ps (SDFHx1 on 9.3 fF), then a
                                                                                                     hold buffer (HB1xp67, 79.7 ps) and a BUFx2 (69.1
                                                                                                     ps) on the shared address net at the macro
scoreboard lookups    -39.7  27     978 / 31    226.5, 193.5, 8.0  -0.1, -2.3         19 / 9         the slot decode with four buffers (245 ps from
                                                                                                     the flop's output), the word select in AND4 and
                                                                                                     AND5 cells (about 350 ps), then the decrement
                                                                                                     and the allocation's count in full adders (about
                                                                                                     350 ps)
release arbitration   -34.5  32     945 / 52    235.3, 192.0, 11.8 +7.1, -3.7         4 / 29         launch QN 113.8 ps, the abort's class picked by
                                                                                                     ``abort_candidate`` and checked against its input
                                                                                                     buffer, the grant, an INVx11 to 57 loads and an
                                                                                                     OAI322xp33 of 54.2 ps
ports                 -6.8   17     423 / 14    226.6 (reference   -, +0.2            10 / 7         528 ps input budget, then the reservation count
                                                pin), 194.9, 0                                       (XNOR, MAJ and OA21 cells of 23 to 36 ps)
deadline comparisons  +4.4   26     935 / 46    218.4, 202.3, 8.0  -7.2, +7.9         18 / 9         24-bit difference of ``timebase`` and a deadline
                                                                                                     (XOR2 of 69.7 ps into 12.6 fF, MAJ carry cells)
===================== ====== ====== =========== ================== ================== ============== ===================================================

Every path spends under 6% of its delay in wires, so none is a wire-length
problem alone. Their registers' clocks lie within 8 ps of the mean. The late
launch less the early capture and the pessimism given back still costs them
7 to 32 ps, mostly the 5% OCV on about 210 ps of insertion. It costs least
where launch and capture share the tree down to a leaf's parent (the windows,
23.3 ps given back). Most of the cells on the lookup, the window and the
comparison paths are LVT. The layout's SLVT share is 4.65% (3,668 of 78,819
cells, as in run 19) against the 25% limit.

To see where useful skew could go we also timed the paths that leave the
failing capture registers, and read their hold slack at FF from sign-off:

======================================= =================== ==================== =================
Capture registers                       Setup of paths out  Hold at FF, ``func``  Hold at FF, scan
                                        of them, SS (ps)    (ps)                  input (ps)
======================================= =================== ==================== =================
window ``mask_nonempty``                +94.1               +68.2                +19.6
queue ``cpl_room``, ``error_room*``     +47.1               +21.6                +17.3
scoreboard write-back registers         +7.4                +52.7                +13.6
release ``stage_word``                  +79.5               +30.5                +16.6
release list write queues               +545.7              +20.5                +15.2
======================================= =================== ==================== =================

Decisions
---------

We close the grade in the plan's order: placement and regions, then sizing and
SLVT, then useful skew away from the port registers. No register is added to
the chain, the counter update or the LLR stations. The figures needed below
include the 10 ps setup margin of the flow's repair. The SLVT gains are our
estimate from sign-off's own speed figure of each cell and its SLVT twin
(about 16% a cell), and they assume every LVT cell of the path is swapped.
Note that the flow's repair may neither resize scan flops (``SDF*`` is not to
be used) nor remove buffers (``-skip_buffer_removal``), and that it swaps
between LVT and SLVT.

Ready windows (-63.8 ps, 4 endpoints, off the chain). The path needs 74 ps.
SLVT on its 19 LVT cells gives about 102 ps, so the flow's repair can reach
it, but with 33 levels it is the class most likely to stay short. If it does,
``mask_nonempty`` can take its clock up to 60 ps late. It is no port register,
the paths out of it keep +94.1 ps, and its scan input then needs a hold buffer.
If both fall short, the flag is restructured inside its cycle. The mask stays
non-empty when a mark arrives or more than one bit is set, or when one bit is
set and no search runs. That takes the search tree off the path and adds no
register.

Macro reads (-50.0 ps, 3 endpoints, off the chain). The list bank's successor
count decides the release start, which the completion queue's reservations
count in the same cycle. It needs 60 ps. ``cpl_room`` drives ``cpl_C_ready``
and stays within 30 ps of the mean, so no useful skew. The 240 ps access is a
typical view derated by 10%, so this figure is an estimate. SLVT gives about
41 ps, and placing the reservation logic at bank 1's output pins shortens the
15.8 fF load that the macro drives. Together we expect the flow to reach it.
If not, the reservation is restructured inside its cycle, and the margins that
the proof of the unit and ``completion_margin_tb`` hold must not change.

Macro inputs (-39.5 ps, 9 endpoints, list address at stage 1). It needs 50 ps.
The hold buffer on ``addr_in[0]`` costs 79.7 ps of it, and the address keeps
+47.7 ps of hold at FF with that buffer in place. The hold delay belongs on
the short branch from the list write queue, not on the net that the
arbitration shares. The SRAM clock cannot move later, because bank 1's read
side fails as well (macro reads). The flow's repair will not move a hold
buffer or upsize the launch flop, so this class needs the hold repair to leave
the shared net alone, or a placement of the monitors' slot registers next to
the release engine, besides SLVT (about 55 ps).

Scoreboard lookups (-39.7 ps, 8 endpoints, cycle 2 of the chain). The lookup
runs through both release ports and then the allocation merge in one cycle.
It needs 50 ps. SLVT on 19 LVT cells gives about 114 ps, and the flow's repair
can reach it. Useful skew is out, because the paths out of the write-back
registers keep only +7.4 ps. The decrement and the zero detection stay in
this cycle, since the requirements fix the counter update to one. If SLVT and
sizing fall short, the allocation's result is computed for each of its three
possible inputs at once and selected last, inside the same cycle.

Release arbitration (-34.5 ps, 123 endpoints, abort requests into stage 1).
All of them start at one monitor slot flop, and the completions' own
arbitration passes with +19.7 ps. It needs 45 ps. Its cells are already 29 of
33 SLVT (about 37 ps left), so the gain must come from driving the slot bits
harder: a buffer at the weak launch flop, or the monitors placed next to the
release engine. The second stage and the list write queues may take a later
clock (+79.5 and +545.7 ps on the paths out of them), since none is a port
register, and their scan inputs would then need hold buffers. The flow's
repair may not reach this class by itself, because it cannot resize the flop.
If placement and skew fall short, the abort's class is registered with the
abort candidate after that stage has been timed. That is an RTL change in the
monitors, not a new stage of the chain.

Ports (-6.8 ps, 10 endpoints). It needs 17 ps. All three capture groups are
port registers, so no skew. SLVT on 10 LVT cells gives about 40 ps, and the
flow's repair reaches it.

Deadline comparisons (+4.4 ps, none failing). They sit inside the repair's
10 ps margin and will be repaired with the rest. SLVT gives about 112 ps.

What was not checked
--------------------

Only ``func`` at SS fails, and only its setup paths were sorted. The shift
mode and the hold paths were not sorted by class. ``sta.tsv`` keeps the worst
path of each endpoint, so a class or stage hidden behind a worse startpoint
was timed in our session only where named above (the completions'
arbitration). The SLVT gains are estimates from cell speed figures, and no
cell was swapped or timed after a swap. The macro paths rest on the
typical-only macro view. The sign-off run was limited to ``--only timing``.
Its ``report.json`` was not yet written when the figures were taken from the
log and the ``timing`` folder, so the clock and port-budget items are not in
this record.
