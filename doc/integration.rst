Narthex-SEQ integration notes
=============================

Narthex-SEQ is placed between the L1 control processor, to its west, and the
engine cluster, to its east. The MIMO detector lies to the north and the LDPC
cluster to the south, and the detector's LLR bus passes through the block
between them. The block is flat and holds 20 SRAM macros. Its outline of
156.546 by 313.2 um (49,030 um2) was frozen at RTL freeze, and a later netlist
changes only the utilization inside it. Its ports, formats and registers are
specified in *Narthex-SEQ interface*, and its design in *Narthex-SEQ design
plan*.

Pins
----

====== ============================================================ ==================
Side   Interfaces                                                   Neighbor
====== ============================================================ ==================
West   Descriptors, completion queue, register ring, timebase,      Control processor,
       scan, clocks and resets                                      modem timer
East   Engine ports and completions                                 Engine cluster
North  LLR in (``llr_in_valid``, ``llr_in_data``)                   MIMO detector
South  LLR out (``llr_out_valid``, ``llr_out_data``)                LDPC cluster
====== ============================================================ ==================

On the east side the pins are grouped by class in the order ``fft``, ``chest``,
``mimo``, ``ldpc`` from north to south. The engine cluster should order its
pins alike so that the 592 wires run straight across. The LLR pins have the
same x for each bit on the north and south edges, and the two neighbors take
their pin order from the one we hand over. The west and east pins are on M4 and
the LLR pins on M7.

Every shape of the GDS lies inside the outline, so a neighbor can abut it. The
core stands two rows (0.54 um) inside the die at the north and south edges,
where the edge rows' cells and rails would otherwise reach 33 nm past it, and
``make signoff`` fails on any shape outside the die.

The block routes on M1 to M7, with power straps on M5 and M6, and leaves M8 and
above to the chip. Its static IR-drop target of 3% covers only the block's
grid, from its power pins inward. The drop of the chip grid adds to it.

Clocks
------

=============== ============ =========================================================
Clock           Frequency    Notes
=============== ============ =========================================================
``core_clk``    850 MHz or   By speed grade. All of the block except the ring node,
                950 MHz      LLR stations included
``ring_clk``    200 MHz      Ring node only, asynchronous to ``core_clk``
Shift           100 MHz      Both clocks from the tester, ``test_mode`` and ``scan_en`` at 1
=============== ============ =========================================================

The block comes in two speed grades of one layout. Parts that pass at 950 MHz
(1,052 ps) are sold in the faster grade and the others in the 850 MHz grade
(1,176 ps). Only the core period and what follows from it differ between the
grades, that is the port budgets and the bounds of one core period. The ring
clock, the shift clock and every other target are the same.

Both clocks must run while either reset is asserted, because the resets are
synchronized for assertion as well as release. A reset that is applied with its
clock stopped takes effect only once the clock runs.

``time_gray`` comes from the modem timer. Each bit is synchronized separately,
so the count must be Gray coded, driven straight from the timer's flops and
advanced at most once in two core cycles. Keep the skew between its 24 bits at
our pins small. The block bounds its part of these paths to one core period.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may change at any time.
Each is synchronized by the clock of its domain and takes effect two or three
edges later. Hold each one low for at least four cycles of its clock.

The engine cluster must be reset with the sequencer's core reset. The block
does not drop jobs that are already inside the engines, and after the reset it
reuses slots, monitors and tag generations from zero. A completion of an old
job can then carry a tag that matches a new one. For example, if slot 0 was
running on monitor 0 at generation 0 when the core was reset, the first job
allocated to slot 0 afterwards can be issued with the same tag, and the old
completion would complete it. The tag check catches most stale completions, but
it is only a second guard. The simplest connection drives the engine cluster's
reset from the same source as ``core_rst_n``.

After a core reset, software starts again as if from power-up. The slot
allocation and the record sequence count from the end of the reset, the
configuration is back at its reset values, and the completion queue is empty.
During the core reset the ring node answers requests for our node in place with
status reset.

A ring reset alone clears only the ring node. Words for other nodes still pass
through it, but a request for our node passes through unanswered, so the ring
master needs a time-out. The core keeps running with its configuration. The LLR
feedthrough passes data through either reset.

Software rules
--------------

The firmware that writes descriptors must keep the four rules of *Narthex-SEQ
interface*, Software rules. The block does not check the first two.

1. A job is pushed only after all of its predecessors. Each ring holds its
   descriptors in order and waits for the head's slot, so a job pushed ahead of
   its predecessor can block the ring that the predecessor needs, and the rings
   deadlock.
2. A slot is named as a successor only after the done or late record that freed
   its previous occupant has been read. Otherwise a release can reach the slot
   while the previous occupant still holds it, and count down the wrong job.
3. Every live deadline lies within 2^22 ticks of the timebase. Deadlines are
   compared modulo 2^24. Further apart, two deadlines can be issued in the
   wrong order, and a distant deadline can look as if it had already passed.
4. The completion queue is read while a push waits for ``desc_ready``. A full
   queue holds off completions, and with them allocation, so firmware that
   only pushes can wait forever.

LLR feedthrough
---------------

The bus takes exactly three core cycles from ``llr_in`` to ``llr_out``. It has
no reset, no enable and no logic other than the three stations of 257 flops,
and it moves data in every cycle. Both neighbors time the bus against our
``core_clk`` pin, assuming that our insertion delay stays within 350 ps. We aim
at 250 ps, and the clock report gives the insertion at each station flop
(Hand-off, Clock report). The budget outside the block in each direction is
470 ps in the 850 MHz grade and 421 ps in the 950 MHz grade. The chip clock
tree must therefore reach our ``core_clk`` pin at the same time as the
neighbors' clock pins, because any skew between them comes out of that budget.

Port budgets
------------

Each budget is the part of the core cycle that the path outside the block may
take, in both directions of a link. It counts from the mean clock arrival at
our port registers, except on the LLR bus, which counts from our clock pin.
The 850 MHz budgets are 45%, 40% and 50% of the 1,176 ps period. The 950 MHz
grade keeps those shares of its 1,052 ps period, each budget scaled by
1,052/1,176 and rounded up to the picosecond. A neighbor closes its own end
of a link to the same share, so in the faster grade it has the shorter
budget too. For example, the engine cluster gets 528 ps for a completion at
950 MHz, not 590 ps.

==================== ====================================== ======= ============ ============
Link                 Ports                                  Share   850 MHz      950 MHz
==================== ====================================== ======= ============ ============
Descriptors          ``desc_valid``, ``desc_ready``,        45%     530 ps       475 ps
                     ``desc_data``
Completion queue     ``cq_valid``, ``cq_ready``,            45%     530 ps       475 ps
                     ``cq_data``
Engine ports         ``eng_C_valid``, ``eng_C_ready``,      40%     470 ps       421 ps
                     ``eng_C_context``
LLR bus              ``llr_in_*``, ``llr_out_*``            40%     470 ps,      421 ps,
                     (against our clock pin)                        at the pin   at the pin
Engine completions   ``cpl_C_valid``, ``cpl_C_ready``,      50%     590 ps       528 ps
                     ``cpl_C_data``
Register ring        ``cfg_*`` (ring clock, 5 ns)                   2.5 ns       2.5 ns
Scan, functional     ``scan_in``, ``scan_out`` (chains 0    50%     588 ps       526 ps
mode                 to 14)
==================== ====================================== ======= ============ ============

The scan ports carry no data in functional mode. Their budget of half a core
period only keeps the first and last flop of each chain near its pin. Chain
15, in the ring node, has the ring's 2.5 ns at both grades. In shift mode both
grades keep the 850 MHz budgets in absolute time, since the tester shifts at
100 MHz.

Our timing assumes that each input is driven by a ``BUFx4_ASAP7_75t_L`` and
that each output drives 5 fF. A weaker driver or a larger load must be checked
with the block's Liberty model.

Register ring
-------------

The block is one node on the daisy-chained register ring. Its node number is
the parameter ``NODE_ID`` (0 to 15, default 1), which is fixed at synthesis, so
another number means a new netlist. The number must differ from those of the
other nodes on the ring. Each node adds one ``ring_clk`` cycle to the words
that pass through it.

A request for our node is taken off the ring and answered later, in the first
cycle whose input word is empty once the core has answered, within the bound
of *Narthex-SEQ interface* (Register ring). Two cases are answered in place, in the cycle
in which the request arrives: status busy when another request is still in
progress, and status reset while the core is in reset. Neither does anything,
and the master may retry.

Hand-off
--------

``make handoff`` writes every view of the routed block into ``build/handoff/``,
``make clock-report`` adds the clock report, and ``make handoff-check`` reads
each view back as the chip team will. The views describe one layout, so they
are built again whenever the layout changes. Both speed grades share every view
except the functional constraints, which are named by grade. Shift mode is the
same at both grades and has one file for each corner. Views marked as estimates
rest on the typical-only Liberty of the SRAM macros, whose delays carry a 10%
derate at both corners.

====================== ========================================== ===================
View                   Files in ``build/handoff/``                Make target
====================== ========================================== ===================
GDS                    ``narthex_seq.gds``                        ``handoff``
LEF abstract           ``narthex_seq.lef``                        ``handoff``
Netlist                ``narthex_seq.v``                          ``handoff``
Parasitics             ``narthex_seq.spef``                       ``handoff``
Constraints, 850 MHz   ``func850_ss.sdc``, ``func850_ff.sdc``     ``handoff``
Constraints, 950 MHz   ``func950_ss.sdc``, ``func950_ff.sdc``     ``handoff``
Constraints, shift     ``shift_ss.sdc``, ``shift_ff.sdc``         ``handoff``
Liberty models         ``narthex_seq_func_ss.lib``,               ``handoff``
(estimate)             ``narthex_seq_func_ff.lib``,
                       ``narthex_seq_shift_ss.lib``,
                       ``narthex_seq_shift_ff.lib``
Pin order              ``pins_north.csv``, ``pins_south.csv``,    ``handoff``
                       ``pins_east.csv``, ``pins_west.csv``
Clock report           ``clock_ss.rpt``, ``clock_ff.rpt``,        ``clock-report``
(macro pins estimate)  ``clock_summary.txt``
Port slacks under the  ``work/ports_*.txt``                       ``handoff``
committed constraints
Functional models of   ``work/narthex_seq_func850_*.lib``,        ``handoff``
each grade             ``work/narthex_seq_func950_*.lib``
Read-back logs         ``work/check_*.log``                       ``handoff-check``
====================== ========================================== ===================

Parasitics and netlist
~~~~~~~~~~~~~~~~~~~~~~

The SPEF is extracted afresh from the final DEF with the kit's extraction rules
and the kit's via resistances. This is how sign-off extracts, and on release 1.0
the file equalled sign-off's own SS and FF extractions apart from the date
line. The netlist
leaves out the fill and tap cells, which carry no logic and have no timing
view, so it links in a timer without black boxes. The DEF and the GDS keep
them.

Constraints
~~~~~~~~~~~

The files in ``constraints/`` state each port budget as the specification gives
it, counted from the mean clock arrival at our registers. They leave that mean
to a procedure of the sign-off installation, which finds the register whose clock
arrives nearest the mean at the corner and hands it to the timer as a
``-reference_pin``. The chip team has no such procedure, so
``flow/handoff_sdc.tcl`` writes one file per grade, mode and corner in which
every port delay is a plain number counted from our clock pin.

The script reads the committed constraints on the routed layout and the
hand-off SPEF at one corner in OpenROAD, as sign-off does, so the procedure
picks the same reference register. Each grade's file is resolved from that
grade's committed constraints (``constraints/func.sdc`` for 850 MHz and
``constraints/func_950.sdc`` for 950 MHz). The reference register depends only
on the clock tree, so both grades count from the same one. The timer counts a
``-max`` delay from that register's late clock arrival and a ``-min`` delay
from its early arrival. The script therefore adds these arrivals to the input
budgets and subtracts them from the output budgets. The LLR budgets already
count from our clock pin and are kept as they are, and so is every other line,
with the clocks propagated.
The reference registers of run 19 are below, in ps. Shift mode has the same
ones as functional mode.

====== ============ ================================================== ======= ======= =======
Corner Clock        Reference register                                 Mean    Early   Late
====== ============ ================================================== ======= ======= =======
SS     ``core_clk`` ``u_scoreboard.release_error_source[3]``           210.879 195.136 226.623
SS     ``ring_clk`` ``u_ring_node.busy``                               97.502  90.588  104.426
FF     ``core_clk`` ``g_class[3].u_port.queue_data[262]``              137.676 127.627 147.725
FF     ``ring_clk`` ``u_ring_node.cfg_out_data[4]``                    60.532  56.671  64.911
====== ============ ================================================== ======= ======= =======

For example, run 19's ``func_ss.sdc`` (``func850_ss.sdc`` from release 1.3 on)
gives ``desc_valid`` an input delay of 530 + 226.623 = 756.623 ps for ``-max``
and 195.136 ps for ``-min``, and gives
``desc_ready`` an output delay of 530 - 226.623 = 303.377 ps for ``-max`` and
-195.136 ps for ``-min``. Each file names its reference register and arrivals
in its comments.

A bound under ``set_max_delay -ignore_clock_latency`` needs one more step. The
timer leaves the reference register's arrival out of a committed output delay
on such a path, so in shift mode the path from ``core_rst_n`` to ``desc_ready``
must arrive within 5,000 - 530 = 4,470 ps. The resolved delay of 303.377 ps has
already lost the arrival, and the same bound would allow 226.623 ps more. The
script therefore adds a copy of each such bound for the outputs of each clock,
cut by that clock's late arrival (4,773.377 ps for ``core_clk`` at SS, run 19), which
gives these paths exactly the committed limit. The copies name their ports, so
they take precedence over the bound they come from. A resolved input delay
under such a bound only grows, which can make the file tighter but never
looser. The script stops on a ``set_min_delay -ignore_clock_latency``, where
the resolved input delays would loosen the hold check.

The kit's clock gate has a condition on its clock arc that OpenSTA reads as
false while ``SE`` is held high. With the stock Liberty, every gated
register therefore loses its clock in shift mode (4,360 endpoints went
unconstrained). Sign-off reads the sequential cells without that condition, and
so do the hand-off sessions, from copies that make writes into
``build/handoff/work/liberty``. The chip team must do the same to time our
shift mode in OpenSTA.

Liberty models
~~~~~~~~~~~~~~

``flow/handoff.tcl`` writes one model for each mode and corner, each in a
session of its own, from the constraints above without ``set_driving_cell``.
The driving cell would otherwise go into every arc, and a second corner in the
session gives the fast model the slow clock-to-output times.

The models serve both speed grades. Their arcs are delays and setup and hold
margins, which the clock period does not enter, so the functional model comes
out the same from the constraints of either grade. Make writes it from both
and ships the 950 MHz one only if the two agree arc by arc within 1% or
0.5 ps, the tolerance that sign-off allows a rebuilt Liberty view. Otherwise
``make handoff`` stops. Written from run 19's layout, the two grades' models
were identical byte for byte at both corners, the minimum period arc of each
clock included.

The shift models carry the 100 MHz shift clocks with ``test_mode`` high, so
the clock gates are open and the resets come straight from their pins. In them
``core_rst_n`` reaches some outputs through logic alone. Note that the kit's
scan flop times its scan input whatever ``SE`` is, so the functional models
also have setup and hold arcs on ``scan_in``. Neither model has arcs on
``scan_en`` or ``test_mode``, which both modes hold constant, so the top must
time the scan enable from the netlist. The model writer leaves out path
exceptions that name a ``-to`` or ``-through`` point (here the bounds between
the two clocks), so the models may be tighter than the block.

Pin order
~~~~~~~~~

Each side has a CSV file with the columns ``order``, ``pin``, ``layer``,
``x_um`` and ``y_um``, one row for each bit. The position is the centre of the
pin shape, measured from the block's lower left corner. The north and south
files run from west to east and the east and west files from north to south.
The MIMO detector takes ``pins_north.csv`` (``llr_in_*``), the LDPC cluster
``pins_south.csv`` (``llr_out_*``) and the engine cluster ``pins_east.csv``.
Bit ``n`` of the LLR bus has the same x on both edges.

Clock report
~~~~~~~~~~~~

``make clock-report`` reads the hand-off SPEF with the functional constraints
and writes one report for each corner. Each report gives the insertion at every
macro clock pin and every port register, sorted into sink groups. Port
registers are the registers on the paths of each group of ports, found through
the logic by the timer. The LLR stations are traced from the ``llr_in_*`` pins
and form one group each, since both neighbors time the bus against them.
``clock_summary.txt`` sets the groups of both corners side by side in a few
dozen lines. The minimum is the earliest early arrival and the maximum the
latest late arrival, with the 5% derate, while the mean and the spread are taken
midway between early and late. The whole tree's figures are in *Narthex-SEQ
design plan*, Clock plan. Selected groups of run 19, in ps, with the macro pins
as estimates:

========================= ===== ====== ======= ====== ========= ====== ======= ====== =========
Group                     Sinks SS min SS mean SS max SS spread FF min FF mean FF max FF spread
========================= ===== ====== ======= ====== ========= ====== ======= ====== =========
LLR station 1             257   195.4  216.7   238.5  11.4      127.1  142.3   156.9  10.2
LLR station 2             257   193.6  213.4   237.7  11.8      129.6  141.6   157.1  7.1
LLR station 3             257   188.6  210.9   229.7  10.2      122.8  139.7   152.9  10.6
Engine ports              1,305 190.7  214.0   238.0  14.1      126.4  139.7   156.3  9.0
Ring memories             8     197.7  221.4   251.4  22.8      127.7  145.2   164.8  17.5
Context memories          8     194.8  217.6   240.4  15.3      125.5  140.6   157.7  13.0
Successor lists           2     194.9  211.6   228.8  5.6       126.0  137.4   149.3  5.3
Completion queue memories 2     198.6  216.1   234.3  6.4       129.6  141.9   154.9  6.4
========================= ===== ====== ======= ====== ========= ====== ======= ====== =========

``make clock-paths`` adds every sink's clock path (``clock_paths.tsv``) and a
summary of the tree by level (``clock_tree.txt``) for a team that balances
its own tree against ours.

On run 08 the router's own extraction, which gives the vias no resistance, read
257.9 ps of maximum insertion and 39.2 ps of skew at SS, against 260.5 ps and
40.6 ps from the hand-off parasitics.

Read-back check
~~~~~~~~~~~~~~~

``make handoff-check`` runs a fresh session for each view and fails on any
warning or error in it. The sessions are listed below, with one ``liberty_*``
session for each mode and corner, one ``liberty_grades_*`` session for each
corner, and one ``sdc_*`` session for each constraint file (six in all).

===================== =================================================================
Session               What it reads and checks
===================== =================================================================
``pins``              The abstract and the four pin order files in OpenROAD.
                      Every signal pin of the abstract stands once on its side, inside
                      its shape, and every LLR bit has the same x on both edges.
``gds``               The GDS in KLayout, with ``narthex_seq`` as its only top cell
                      and its extent within 50 nm of the abstract's outline.
``boundary``          The abstract and the four pin files against those of release
                      1.1 (``handoff/release_1.1``): outline, class, obstructions,
                      power pins, and every signal pin's layer, place, size and
                      order. Any difference fails and is named.
``liberty_*``         One Liberty model with the abstract in OpenROAD. The model
                      has exactly the pins of the abstract.
``liberty_grades_*``  The functional models written from the constraints of
                      each grade at one corner. Every table of every arc, its
                      indices included, agrees within 1% or 0.5 ps, and each
                      pin's attributes within 1%.
``sdc_*``             The kit's cells, the netlist, the SPEF and one constraint file in
                      OpenSTA, with ``check_setup``. No worst setup or hold slack
                      at any of the 1,430 ports may exceed that of the committed
                      constraints of the same grade by more than 0.005 ps. A
                      tighter port is listed and passes.
===================== =================================================================

The ``boundary`` session was seen failing on a copy of 1.1's views with one
pin moved 0.192 um in both the abstract and its pin file (``pin
cfg_in_data[0] is on M4 at (0.096, 99.420), release 1.1 has M4 at (0.096,
99.228)``), on a copy with two rows of ``pins_west.csv`` exchanged, and on the
views of release 1.0 (19 differences, its obstructions reaching 23 nm past the
outline among them). It passes on 1.1's views and on run 19's, whose abstract
is byte for byte 1.1's.

The committed constraints give the reference (``work/ports_*.txt``), written by
the same session that resolves the file. On release 1.0 it equalled sign-off's
own slack at every output port within 0.001 ps, the rounding of sign-off's
report. The limit of 0.005 ps covers the rounding of the resolved numbers to
0.001 ps, of which a path carries at most three (an input delay, an output
delay and a bound), and the timer's single-precision slacks, whose step is
under 0.002 ps at these magnitudes.

The shift files of release 1.0 lack the bound copies above and fail this check
at 11 ports, which are ``core_rst_n`` and the ten outputs that it reaches
through logic with ``test_mode`` high. They read 245.0 ps (SS) and 161.9 ps
(FF) more setup slack than sign-off at those outputs, and 79.6 ps and 161.9 ps
more at ``core_rst_n``. Those files must be replaced. With the copies every
port of the four files reads the committed slack within 0.002 ps, and none
reads tighter. Below, the worst slacks of the standalone files of run 19 are
set against sign-off's, in ps.

=========== ============ ================ =========== ===============
Constraints Setup, file  Setup, sign-off  Hold, file  Hold, sign-off
=========== ============ ================ =========== ===============
func, SS    55.2         55.2             31.5        31.5
func, FF    264.5        264.5            10.9        10.9
shift, SS   3,892.2      3,892.2          31.5        31.5
shift, FF   4,136.5      4,136.5          10.9        10.9
=========== ============ ================ =========== ===============

Each grade's file is checked against that grade's committed constraints. The
850 MHz file fails against the 950 MHz constraints, as it must. On run 19's
layout at SS, 1,279 of the 2,860 port slacks then read looser than under
``constraints/func_950.sdc``, among them ``cpl_chest_data[0]`` at 229.876 ps
against 167.876 ps, which is the 62 ps between the two completion budgets.
The comparison of the ``liberty_grades_*`` sessions failed on a copy of the SS
model with one value of a pulse-width table moved by 1 ps (1.16%), and passed
with that value moved by 0.4 ps and the minimum period by 5 ps (0.45%).

Release 1.2
-----------

Release 1.2 (commit d11f0ef, run 19) keeps the RTL, outline, pins and pin
order of release 1.1, and its LEF abstract and pin files equal 1.1's, which
the ``boundary`` session checks. The clock tree was built again without the
placement regions in the way, and the timing ECO now repairs on sign-off's
parasitics, so every view of the layout itself is new:

======================= ========= ==================================================
View                    In 1.2    What changed
======================= ========= ==================================================
LEF abstract            unchanged equal to 1.1's
Pin order files         unchanged equal to 1.1's
Outline and pin shapes  unchanged the same die and the same pin shapes
GDS, DEF                new       clock tree, repair and hold buffers, routing
Netlist                 new       the same logic, other buffers (77,666 logic cells
                                  against 78,389)
SPEF                    new       extracted from the new layout
Constraints             new       other reference registers (table above); core
                                  clock arrivals about 24 ps earlier at SS
Liberty models          new       the arcs follow the new tree: in the functional
                                  SS model, clock-to-output 23.9 ps shorter on
                                  average (71 ps shorter to 23 ps longer), input
                                  setup 15.9 ps longer and hold 20.7 ps shorter
Clock report            new       core skew 33.5 ps at SS (1.1: 61.4), latest
                                  insertion 251.4 ps (1.1: 290.5)
======================= ========= ==================================================

A top that balanced its tree against 1.1's clock report must read the new one,
since the core's mean register arrival moved from 235.3 to 210.9 ps at SS and
from 161.2 to 137.7 ps at FF.

Release 1.3
-----------

Release 1.3 adds the 950 MHz grade. One layout is closed at 950 MHz and signed
off twice from the same database, as ``narthex_seq`` at 850 MHz and as
``narthex_seq_950`` at 950 MHz, each with its own functional constraints. The
RTL, outline, pins and pin order stay those of release 1.1, and the
``boundary`` session checks the abstract and pin files against 1.1's. For the
chip team the release changes the following:

======================= ========= ==================================================
View or rule            In 1.3    What changed
======================= ========= ==================================================
Port budgets            new       a second set for the 950 MHz grade, at the same
                                  shares of the period (Port budgets above), and
                                  each neighbor closes its end to the budget of
                                  the grade that the chip runs at
LEF abstract            unchanged equal to 1.1's
Pin order files         unchanged equal to 1.1's
GDS, DEF, netlist, SPEF new       the layout is closed at 950 MHz
Functional constraints  renamed   ``func850_*.sdc`` and ``func950_*.sdc`` take the
                                  place of ``func_*.sdc``, one pair for each
                                  grade
Shift constraints       new       the same names, resolved on the new layout, one
                                  file a corner for both grades
Liberty models          new       the same four names, each serving both grades,
                                  with arcs that follow the new layout
Clock report            new       read from the new layout
======================= ========= ==================================================

A top that reads 1.2's ``func_ss.sdc`` or ``func_ff.sdc`` must take the file of
its grade instead. Each file names its grade's committed source in its first
line, and its reference registers and arrivals in its comments. The bounds of
one core period (the timebase, the core reset and the crossings between the
two clocks) follow the grade, so the 950 MHz files bound them to 1,052 ps.

The functional Liberty model is written from the constraints of both grades and
compared arc by arc before one is shipped (Liberty models above). A top at
either grade therefore reads the same ``narthex_seq_func_ss.lib`` and
``narthex_seq_func_ff.lib``, and only its own clock period and constraints tell
the grades apart.

The figures of the new layout, from run 24 (``make signoff`` of release 1.3):

- Reference registers and their arrivals, the same at both grades since the
  tree is one: ``core_clk`` at SS counts from
  ``g_class[0].u_window.u_buffer.data[43]`` (mean 206.3 ps, early 190.3, late
  222.4), at FF from ``u_scoreboard.slot_word[1566]`` (mean 135.5 ps, early
  126.1, late 144.9); ``ring_clk`` from ``u_ring_node.cfg_out_data[26]`` at
  SS (104.4 ps) and ``u_ring_node.u_acknowledge_sync.stage2`` at FF
  (63.7 ps). On 1.2 the core's mean arrival was 210.9 ps at SS and 137.7 ps
  at FF.
- Worst slack of each constraint file, which equals sign-off's at every
  file read: ``func850_ss.sdc`` setup +90.8 ps and hold +30.2 ps,
  ``func950_ss.sdc`` setup +28.8 ps and hold +30.2 ps, ``shift_ss.sdc``
  hold +30.2 ps, and hold +11.2 ps in each FF file. No port reads more slack
  than under the committed constraints beyond the check's allowance for
  rounding and the timer's precision.
- The two grades' functional models are identical figure by figure: 358,474
  figures in 8,596 tables at SS and 350,914 at FF. One model per mode and
  corner is shipped.
- Core skew 33.1 ps at SS and 22.9 ps at FF (1.2: 33.5 and 24.1); latest
  insertion 241.5 ps at SS at ``u_monitors.deadline[116]`` (1.2: 251.4 ps at
  a ring memory).
- Logic cells of the netlist: 78,564, against 1.2's 77,666.

Release 1.4
-----------

Release 1.4 cuts the standard cells' leakage on the same layout plan: the
RTL, outline, pins, pin order, floorplan, macro placement, power grid and
spare cells are those of release 1.3, and the ``boundary`` session checks the
abstract and pin files against 1.1's; it notes the two threshold implant
layers that the RVT cells add to the abstract. After the timing ECO a recovery stage
raises the threshold of cells with slack to spare (SLVT to LVT, LVT to RVT);
registers, the clock tree and the cells in the fan-in of port and SRAM paths
keep theirs. A flavour change keeps the cell's footprint, so no cell or wire
moved for it, and the clock tree, its insertion and skew are release 1.3's. For the chip team the release
changes the following:

======================= ========= ==================================================
View or rule            In 1.4    What changed
======================= ========= ==================================================
LEF abstract            changed   adds obstructions on RVTN and RVTP over the whole
                                  outline, as 1.1's on LVTN, LVTP, SLVTN and SLVTP;
                                  size, pins and routing obstructions equal 1.1's
Pin order files         unchanged equal to 1.1's
GDS                     new       holds RVT cells besides LVT and SLVT; the kit's
                                  RVT cell layouts are merged in, as the LVT and
                                  SLVT ones are
DEF, netlist, SPEF      new       new cell masters (flavours); placement and
                                  wires are those of the ECO stage
Constraints             new       the same names, resolved on the new layout
Liberty models          new       the same four names, each serving both grades,
                                  with arcs that follow the new flavours
Clock report            new       read from the new layout
Leakage table           new       ``leakage/leakage.rpt`` beside the views: each
                                  cell's leakage at SS, TT and FF by flavour
======================= ========= ==================================================

Standby leakage for the chip's budget, summed from the kit's Liberty with each
cell's state-independent leakage (``make leakage``; *Narthex-SEQ design plan*,
Leakage recovery), in uW:

============================= ========= ========= =========
Standard cells                SS, 100 C TT        FF
============================= ========= ========= =========
Release 1.2                   1,172.6   142.3     83.1
Release 1.3                   1,563.5   211.4     128.2
Release 1.4                   1,189.7   160.4     97.9
Release 1.5                   1,450.8   200.3     122.7
Release 1.6                   728.9     101.6     63.9
============================= ========= ========= =========

The 20 SRAMs add 2,578 uW by their model, which is typical only (25 C,
0.7 V); at SS and 100 C they will leak more than that, and the figure is an
estimate at every corner. The cells of release 1.4 are 38.9% RVT, 52.0% LVT
and 9.2% SLVT (release 1.3: 87.0% LVT and 13.0% SLVT). Release 1.4 misses its
goal of half of release 1.3's figure at SS (*Narthex-SEQ design plan*, Leakage
recovery).

A top that times the block flat reads RVT cells in its netlist and needs the
kit's RVT Liberty at each corner. At the fast corner the kit's RVT library of
simple gates gives XOR2 and XNOR2 a third, non-unate arc from input A; a
multi-corner session linked to the slow corner warns that it passes that arc
by (STA-1122), and a session of that corner alone reads it.

The figures of the new layout, from run 28 (release 1.4; clock figures from
``make clock-report``):

- The clock tree, its insertion (177.6 to 241.5 ps at SS) and skew (33.1 ps
  at SS, 22.9 ps at FF), and the registers that the port budgets count from
  are those of release 1.3, since no register or clock buffer changed.
- Sign-off's worst slack: setup +90.8 ps at 850 MHz and +28.8 ps at 950 MHz
  (SS, ``func``, ``cpl_mimo_valid`` to ``u_queue.cpl_room[3]`` as in 1.3),
  hold +11.1 ps at FF (1.3: +11.2 ps).
- The hand-off check read every constraint file and model back (15 sessions)
  and found the two grades' functional models identical at SS and FF.
- Leakage at the typical corner that sign-off's power check reads: 2.71 mW,
  the SRAMs' 2.58 mW of it; power 113.6 mW at 850 MHz and 126.7 mW at
  950 MHz (estimates, typical-only SRAM model).

Release 1.5
-----------

Release 1.5 mends three cases in which the block broke *Narthex-SEQ
interface* (Slot allocation and Register ring). Software sees the
following:

- A descriptor for a ring with room is written and offered even while the
  descriptor ahead of it in the input buffer waits for a full ring, and
  ``desc_ready`` rises again; past a full ring, other rings' descriptors are
  accepted at one in two cycles.
- With exactly 8 free places in the completion queue, the two allocation
  lanes take turns, so a job of MIMO detection or LDPC is no longer held
  back behind a stream of FFT and channel estimation jobs.
- A register ring request that a core reset overtakes is answered ok with
  the register's value or reset with the request's data, never a mix.

The change is in the RTL, so the netlist, placement and routing are new. The
outline, pins, pin order, floorplan, macro placement, power grid and spare
cells are made by the same scripts as in 1.4, and the ``boundary`` session
finds the abstract's size, pins and routing obstructions and the pin files
equal to 1.1's, noting the threshold implant layers as in 1.4.

======================= ========= ==================================================
View or rule            In 1.5    What changed
======================= ========= ==================================================
LEF abstract            unchanged size, pins and obstructions as in 1.4
Pin order files         unchanged equal to 1.1's
GDS, DEF, netlist, SPEF new       new netlist, placement and wires
Constraints             new       the same names, resolved on the new layout
Liberty models          new       the same four names, each serving both grades
Clock report            new       the tree is built again: core skew 28.3 ps at SS
                                  and 22.4 ps at FF, insertion 196.1 to 255.5 ps
                                  at SS (latest sink a ring memory)
Leakage table           new       standard cells 1,450.8 uW at SS
======================= ========= ==================================================

Sign-off's worst slack is +90.2 ps at 850 MHz and +28.2 ps at 950 MHz (SS,
``func``, ``cpl_mimo_data[13]`` to ``u_release.pending[10]``), and hold
+11.1 ps at FF (run 32). Power at the typical corner is 114.1 mW at 850 MHz
and 127.3 mW at 950 MHz, with 2.75 mW of leakage (estimates, typical-only
SRAM model). The cells are 18.3% RVT, 68.8% LVT and 12.9% SLVT.

Release 1.6
-----------

Release 1.6 cuts the standard cells' standby leakage at SS, 100 C to
728.9 uW, under half of release 1.3's figure, by closing the layout in
three flavours (*Narthex-SEQ design plan*, Closure in three flavours). The
RTL, outline, pins, pin order, floorplan, macro placement, power grid and
spare cells are those of release 1.5, and the ``boundary`` session finds the
abstract's size, pins and routing obstructions and the pin files equal to
1.1's. The netlist, placement, routing and clock tree are new, and the
function is release 1.5's.

======================= ========= ==================================================
View or rule            In 1.6    What changed
======================= ========= ==================================================
LEF abstract            unchanged size, pins and obstructions as in 1.5
Pin order files         unchanged equal to 1.1's
GDS, DEF, netlist, SPEF new       new netlist, placement and wires; 76.6% of the
                                  cells are RVT
Constraints             new       the same names, resolved on the new layout
Liberty models          new       the same four names, each serving both grades
Clock report            new       the tree is built of LVT buffers, with SLVT
                                  buffers at the 20 SRAM clock pins; see below
Leakage table           new       standard cells 728.9 uW at SS
======================= ========= ==================================================

The clock tree's flavour moves the insertion that the LLR neighbours time
their ends on. From ``make clock-report`` on the routed layout (run 33), in
ps, with the 5% derate:

======================= ========================== ==========================
Figure                  SS                         FF
======================= ========================== ==========================
Core insertion          196.7 to 270.5, mean 227.5 116.6 to 163.1, mean 135.5
Core skew               38.5                       26.6
LLR station 1           200.3 to 260.8             119.3 to 156.4
LLR station 2           208.6 to 258.1             123.6 to 156.2
LLR station 3           200.7 to 240.5             119.7 to 145.0
Ring clock insertion    110.6 to 132.3             64.2 to 76.4
======================= ========================== ==========================

Release 1.5 read a core insertion of 196.1 to 255.5 ps and a skew of 28.3 ps
at SS, and 22.4 ps of skew at FF.

Sign-off's worst slack is +90.0 ps at 850 MHz and +27.9 ps at 950 MHz (SS,
``func``, ``cpl_mimo_data[13]`` to ``u_monitors.aborted[4]``), and hold
+11.4 ps at FF (run 33). Power at the typical corner is 114.2 mW at 850 MHz
and 127.4 mW at 950 MHz, with 2.66 mW of leakage (estimates, typical-only
SRAM model). The cells are 76.6% RVT, 15.5% LVT and 7.9% SLVT. The
registers are 10,577 RVT, 916 LVT and 11 SLVT cells. Of the 58 synchronizer
flops of the clock crossings and reset synchronizers, 57 are RVT and one
SLVT, where release 1.5 had them in LVT; an RVT flop resolves a metastable
state more slowly, and no MTBF figure has been computed for either release.

Release 1.6 is the hand-off.

Changes after hand-off
----------------------

The block carries 40 clusters of spare gates and registers, 880 cells in all,
so that a fix after hand-off can be made in metal only (*Narthex-SEQ design
plan*, Spare cells). Such a change keeps the released base layers, cell
places, ports, pin shapes, pin order and outline, which the sign-off of the
changed layout checks against the released DEF. The chip team then takes a new
GDS, DEF, netlist and SPEF, and new constraints and Liberty models, since a
changed path can move a port's timing. The abstract and the pin order do not
change. A change that the spares cannot take needs a new release of every
layer.
