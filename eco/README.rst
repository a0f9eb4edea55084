Metal-only ECOs
===============

An ECO changes the released layout in metal alone. The spare cells that the
floorplan places in clusters over the core take the new logic, and no cell is
added, moved or resized. Each change lives in a folder of its own here, with
the RTL change as ``rtl.patch`` against the released sources and, where the
testbench needs it, ``bench.patch`` and ``plusargs``. The released RTL and
scripts stay as they are, so that make rebuilds the released database first.

Running an ECO
--------------

``make metal-eco ECO=rehearsal`` runs these steps into ``build/eco/rehearsal``:

#. The released final layout is rebuilt by make, and its DEF must have the
   sha256 recorded in ``eco/release.sha256`` (one line, as ``sha256sum``
   writes it). A missing or different checksum stops the run.
#. The patches are applied to copies of ``rtl/``, ``model/`` and ``tb/`` in
   ``src/``, and the changed RTL is synthesized with the release's script and
   settings into ``synth/``. Synthesis reads the Makefile's ``SDC_FUNC``, the
   950 MHz constraints from release 1.3 on.
#. ``scripts/eco_derive.py`` compares the new netlist with the released one by
   simulating both on the same random patterns, with registers, macros, clock
   gates and ports as shared inputs. Endpoints whose values differ are the
   change. Their new logic is cut at nets whose values equal those of nets that
   the layout keeps (register, macro and clock gate pins, and ports) and is
   written as a small module, ``patch.v``. Every kept net that carries the
   value of a patch input is listed in ``points.tsv`` as a candidate for it.
#. Synthesis maps that module onto the spare kinds alone (``mapped.v``), and a
   new register becomes a spare scan flop with its scan pins left tied.
#. The hand-off extraction (``flow/handoff_extract.tcl``) gives the released
   layout's parasitics as sign-off extracts them (``release/``).
#. ``flow/eco_metal.tcl`` opens the released database and chooses the net
   that each patch input taps (see Taps below). It gives
   each patch cell the nearest free spare of its function, lifts the spares'
   inputs off their tie nets, wires the taps and new nets, and moves each
   changed endpoint to its new driver. A new register takes the leaf clock
   net of the nearest register of the same clock. The touched nets are routed
   again incrementally, and the layout is extracted again as sign-off will
   extract it. A patch endpoint that misses its margin but still meets setup
   gets a free spare buffer in front of it, and the nets are routed again.
   The slack through each tap is read before and after (see Tap cost below).
#. Every scene is timed on the release and on the changed layout as
   sign-off times it (see Timing below). Its worst setup and hold slack, and
   the worst setup slack of the paths from and to the SRAMs, are compared
   with their floors. A figure below its floor stops the run.
#. The final database, DEF, netlist and GDS are written into ``final/`` with
   ``eco_report.txt``. The report lists every net whose wiring changed, read
   from the two DEFs by ``scripts/eco_wiring.py``, and
   ``scripts/eco_guard.py`` compares the DEF with the released one and with
   that list (``guard.txt``).

``make metal-eco-equiv ECO=rehearsal`` then proves the ECO's netlist equal to
the changed RTL. The variant is signed off against the release at both
grades, each into its own folder:

.. code-block:: text

   signoff run signoff/narthex_seq_eco.toml -D eco=rehearsal --out build/signoff/narthex_seq-rehearsal
   signoff run signoff/narthex_seq_950_eco.toml -D eco=rehearsal --out build/signoff/narthex_seq_950-rehearsal

The first judges it as ``narthex_seq-rehearsal`` at 850 MHz and the second as
``narthex_seq_950-rehearsal`` at 950 MHz.

``ECO_THREADS=4`` runs the ECO's own steps on four threads. Setting
``THREADS`` instead would rebuild the released layout first, since the layout
stages' stamps hold the thread count of the build.

Run the stage in a checkout of the release with its own build folder, as make
built it. The layout stages' stamps hold the paths of their inputs, so a build
folder named by another path (an absolute ``FLOW_BUILD``, say) makes make
rebuild the layout before the checksum is compared.

A run stops with lines that begin with ``ECO STOP``, and writes no database,
when a patch cell finds no free spare of its function within reach, when a
patch endpoint that needs a repair buffer finds none, or when a figure of a
scene would fall below its floor.

Settings
--------

``flow/eco_config.tcl`` holds the settings. The setup floors and the tap
thresholds come from ``flow/margins.tcl``, which the leakage recovery reads
too, so that the recovery leaves the taps the slack that they need.

============================== ============ ======================================
Setting                        Value        Use
============================== ============ ======================================
``eco_spare_reach``            30 um        largest distance from a patch cell's
                                            aim, the mean place of what it
                                            connects, to its spare
``eco_tap_slack(L)``, ``(SL)`` 100 ps       setup slack at which a kept net behind
                                            an LVT or SLVT driver is tapped as it
                                            is
``eco_tap_slack(R)``           106 ps       the same behind an RVT driver
``eco_setup_floor``            10 ps        least worst setup slack after the ECO,
                                            in every scene
``sram_floor(read)``           80 ps        the same on paths that start at an
                                            SRAM output
``sram_floor(input)``          26 ps        the same on paths that end at an SRAM
                                            input other than ``clk``
``eco_hold_floor``             5 ps         least worst hold slack after the ECO
``eco_patch_setup_margin``     10 ps        setup margin of the patch's own
                                            endpoints
``eco_patch_hold_margin``      10 ps        hold margin of the patch's own
                                            endpoints
``eco_repair_rounds``          3            rounds of buffer repair at those
                                            endpoints
============================== ============ ======================================

A floor stops the run only where the release itself lay above it, so a
release that already sits lower never stops an ECO that leaves it as it was.
A run with ``ECO_FUNC_SDC=constraints/func.sdc`` in its environment times the
850 MHz grade instead, which we use only to compare the grades.

A probe of the tap cost may hold a file ``tap_nets`` in its folder, with the
names of the nets that it must tap. ``flow/eco.mk`` passes them to the stage
as ``ECO_TAP_NETS``, and the stage reads each as it is, whatever its slack.
A named net that carries no patch input at its own polarity stops the run.

Timing
------

The stage reads every figure that it compares with a floor, and the slack at
the patch's endpoints and through the taps, as sign-off reads it. Each scene
is timed in a session of its own (``flow/eco_timing.tcl``), which reads the
libraries of one corner, the layout as DEF, the parasitics and then the
constraints of one mode, as ``open_session`` in ``flow/session.tcl`` does for
the leakage recovery too. The release is timed on the parasitics of step 5
and the changed layout on those extracted after each routing round. The
sessions run one after the other and take 2 to 4 minutes each, so the
rehearsal now takes about half an hour.

============== ====== ===================================================
Scene          Corner Constraints
============== ====== ===================================================
``ss``         SS     functional, ``mode_sdc`` in ``flow/config.tcl``
``ff``         FF     functional
``shift_ss``   SS     ``constraints/shift.sdc``
``shift_ff``   FF     ``constraints/shift.sdc``
============== ====== ===================================================

From release 1.3 the functional constraints are the 950 MHz grade's,
``constraints/func_950.sdc``, which are stricter than the 850 MHz ones in
every setup bound and equal in every hold bound, so an ECO that meets its
floors at 950 MHz meets them at 850 MHz too.

The port budgets count from the register nearest the mean clock arrival,
which the constraints pick when they are read (``at_mean_arrival``), among the
corners that are loaded. The stage used to time both corners and both modes in
its own session, so it picked other registers and read port slack up to 11 ps
off sign-off. A session of one corner in the router's own timer does not cure
this: on release 1.4 it picked other registers again, and it read the slack
at the core clock's output ports 20 to 25 ps below sign-off at SS and 11 to
14 ps below at FF, for setup and hold alike. The
sessions therefore run in OpenROAD (``ECO_TIMER``, set in ``flow/eco.mk``),
the timer that sign-off runs. Compared with the slack that the release's
sign-off wrote for each of its 812 port endpoints (``sta.tsv`` in its timing
folders), in ps:

================================= ============= ============= ============= =============
One-corner session                Setup at SS   Hold at SS    Setup at FF   Hold at FF
================================= ============= ============= ============= =============
router's timer                    -24.5 to +0.2 -24.4 to +0.1 -14.0 to +0.1 -14.0 to +0.1
OpenROAD                          0.00          0.00          0.00          0.00
================================= ============= ============= ============= =============

The worst setup slack at SS, whose path starts at the port ``cpl_mimo_valid``,
shows what that did to the rehearsal. The router's timer saw the change gain
0.9 ps, because the new register moved the mean clock arrival and its session
picked another reference register, while sign-off saw a loss:

============================================= ======= =========
Worst setup at SS, ``func`` (ps)              Release Rehearsal
============================================= ======= =========
both corners in one session (run 29)          28.3    28.2
router's timer, one corner                    28.26   29.20
OpenROAD, one corner (the stage)              28.79   28.52
sign-off (runs 28 and 29)                     28.79   28.52
============================================= ======= =========

The editing session still loads both corners and both modes, because the
router weighs each net by its slack when it routes the touched nets again.
Without that timing it laid the rehearsal's nets otherwise, and the tap on
``net8495`` cost 49.3 ps instead of 41.0 ps.

The parasitics are those of the hand-off extraction, whose SPEF equals
sign-off's apart from the date line. The router's own extraction guesses the
layers' resistance from their sizes (``tools/README.rst``), and in the
rehearsal of release 1.1 it read the worst path after the change 4.7 ps faster
than sign-off. That release's stage also read the constraints before the
parasitics, which set the port budgets about 9 ps late.

Each scene is held to these floors:

================ ======= ================================================
Figure           Floor   Read at
================ ======= ================================================
worst setup      10 ps   every endpoint
worst hold       5 ps    every endpoint
SRAM reads       80 ps   the macros' outputs, where read paths start
SRAM inputs      26 ps   the macros' inputs other than ``clk``, where
                         input paths end
================ ======= ================================================

The macros have a typical view only, timed at SS with a 10% derate, while the
kit's cells slow by about 1.42 from TT to SS. ``flow/margins.tcl`` derives
from the macros' own arcs what a slow macro may take beyond that: 70 ps of the
clock-to-output delay on reads and 16 ps of the setup time on inputs. The
SRAM floors are the setup floor plus that allowance, so a metal-only change
never spends it. A path from one SRAM to another is held to both. On release
1.4 the worst read at SS has 67.7 ps, under its floor, so an ECO may take
nothing from the read paths until the recovery of release 1.5 has raised them.

The setup floor is not a correlation margin. It is the margin to which the
layout stages repair setup, so that an ECO leaves the next one what the
release had. Hold changes only at the patch's own endpoints, which keep their
own margin, and at the ports as the mean clock arrival moves, so its floor
lies under the release's 10 ps.

Tap cost
--------

A tap adds a spare's input, or the pin of an endpoint moved onto the net, and
the wire to it to a kept net, so every path through that net gets slower. The
stage reads, for each tap, the worst slack at the tapped net's own loads
before the edit and after the last route, which keeps the patch's new paths
out of the figure. For a new register it reads the other registers on the
leaf clock net that it joins. ``layout/taps.txt``, which a stopped run writes
too, and ``eco_report.txt`` give for each tap:

- the tapped net's driver with its cell and flavour, and the net's routed
  length and wire capacitance before and after;
- the setup slack at SS before and after and the loss, the same for setup
  and hold over all scenes;
- the loss at SS with the driver swapped in the timing session for its twin
  in another flavour, an RVT driver in LVT and an LVT or SLVT one in RVT.
  The twin has the same footprint, so the two drives are compared on the
  same wires.

The rehearsal on the layout of release 1.2 lost this much at the taps, in ps.
The stage's figures then came from the router's timer with both corners on
sign-off's parasitics, and the cross-check from a separate OpenROAD session
with sign-off's libraries and SPEF:

========================== ============= =========== ============= ===========
Tap (net read)             850 MHz stage cross-check 950 MHz stage cross-check
========================== ============= =========== ============= ===========
``n0`` (``net6585``)       75.5          73.6        66.2          63.2
``n1`` (``net8583``)       42.4          42.1        42.9          43.7
``n2_b``                   21.4          21.4        38.7          38.6
``n3_b`` (``net6361``)     26.2          26.4        25.7          24.9
new register, leaf clock   1.6           1.6         1.6           1.7
========================== ============= =========== ============= ===========

At 850 MHz ``n2_b`` reads ``_04568_`` as it is. At 950 MHz that net has only
20.9 ps, so the stage reads its complement ``g_class[0].u_port._0325_``
(605.8 ps) through a spare inverter. The loss does not depend on the grade,
since it is delay added to the net. The two ``n0`` figures differ because the
router laid ``net6585`` differently in the two runs. The largest loss comes
from ``rebuffer6585``, a BUFx2 at (55, 128) um, whose net is drawn out to the
spare NOR2 at (100, 176) um. Its wire grew from 5.3 to 24.5 fF, and the
buffer's delay from about 57 to 105 ps. The reach bounds a spare's distance from
its aim, which the other patch cells pull away from the tap, and not from
the tapped net. ``n1`` reads the port ``eng_fft_ready`` behind its input
buffer, a hold delay cell, which drives the INVx4 spare 20 um away and loses
42 ps. The earlier figure of 32 to 35 ps (run 16) was the loss of the one tap
that lay on the block's worst path. None of these taps moved the worst slack
of release 1.2, since none lay on its worst paths.

The timing ECO of the layout stages repairs setup to ``eco_setup_margin`` in
``flow/config.tcl``, so that a metal-only change finds the slack that its
taps need. A net with ``eco_tap_slack`` (100 ps) or more kept more than the
floor after the costliest tap measured on release 1.2 (75.5 ps, but see At
RVT drive below), so the margin has to cover
only a tap on a net below that, which the stage takes when no copy of the
input has more. In the rehearsal at 950 MHz that was ``n1``: its one
candidate had 61.2 ps and kept 18.3 ps, a loss of 42.9 ps. The margin is
therefore the stage's setup floor plus that loss, 10 + 42.9 = 52.9 ps, and
the layout stages repair setup to 53 ps. A tap that costs more on a net
below 100 ps stops the run at the floor rather than passing.

On release 1.4 the rehearsal cut the patch at the same three inputs and the
clock as on release 1.3 (run 25), and no tapped net has an RVT driver, since
the taps lie on port paths and in the fan-in of the SRAM paths, whose cells
the recovery left as they were:

====== ============= ============================ ====== ====== ===== ======== ======= ======
Input  Net read      Driver                       Before After  Cost  Wire     Wire    Cost,
                                                  (ps)   (ps)   (ps)  (um)     (fF)    RVT
====== ============= ============================ ====== ====== ===== ======== ======= ======
``n0`` ``net5330``   ``rebuffer5330`` BUFx3, SLVT 148.1  137.5  10.7  79 to    13.3 to 16.7
                                                                      131      19.6
``n1`` ``net8495``   ``input8495`` HB2xp67, LVT   154.7  113.6  41.0  12 to 43 1.2 to  49.9
                                                                               4.6
``n2`` ``net2375``   ``remap11320`` OA21x2, SLVT  207.5  191.3  16.2  2 to 33  0.3 to  24.6
                                                                               4.3
clock  leaf 416      ``clkbuf_leaf_416`` BUFx4,   77.7   80.5   -2.8  11 to 20 1.4 to  \-
                     SLVT                                                      2.8
====== ============= ============================ ====== ====== ===== ======== ======= ======

The costs are those of run 29 within a picosecond (11.2, 40.8, 15.5 and
-2.8 ps). The slacks themselves are sign-off's now, up to 20 ps above what
the two-corner session read at these port paths. The last column is the cost
with the tapped net's driver in RVT, as the recovery may leave it: 1.22 times
the LVT figure for ``n1`` and about 1.5 times the SLVT figures.

At RVT drive
~~~~~~~~~~~~

A driver in RVT slows more under the same added load. The margins through RVT
cells were first scaled from the LVT taps by the kit's load slopes at SS,
3.20 against 2.54 ps/fF: the 42.9 ps tap gave 10 + 42.9 x 1.26 = 64 ps for a
cell in RVT, and the 75.5 ps tap 95.1 ps, so a net behind an RVT driver is
read as it is only from 106 ps. Two probes measure it on release 1.4, each an
ECO that taps a net behind an RVT driver and is never released
(``eco/probe_rvt_short``, ``eco/probe_rvt_long``). The stage chose the long
probe's net itself, as the copy with the most slack above 106 ps. The short
probe names its net, whose slack ties with that of the register's own LVT
net:

=================== ============= ========= ========= ============= ======== ========
Probe               Net read      Wire (um) Wire (fF) Setup at SS   Cost at  Cost at
                                                      (ps)          RVT (ps) LVT (ps)
=================== ============= ========= ========= ============= ======== ========
``probe_rvt_short`` ``net2038``   7.3 to    1.37 to   196.8 to      8.1      7.2
                    (18 loads)    10.5      1.97      188.6
``probe_rvt_long``  ``net1338``   0.4 to    0.06 to   375.0 to      124.5    108.0
                    (1 load)      80.1      11.62     250.5
=================== ============= ========= ========= ============= ======== ========

Both nets are driven by an RVT INVx1, and the LVT figure is the same tap with
that inverter swapped for its LVT twin. On the same wires RVT drive costs
1.13 and 1.15 times as much as LVT drive, and ``n1`` of the rehearsal 1.22
times (49.9 against 41.0 ps), all under the 1.26 of the kit's load slopes.
The 64 ps margin through RVT cells therefore holds. Scaled by the largest
ratio measured, the 42.9 ps tap of release 1.2 costs 42.9 x 1.22 = 52.3 ps
at RVT drive, and 10 + 52.3 = 62.3 ps lies under 64 ps.

The 106 ps threshold does not hold. The long tap costs 124.5 ps, so a net at
106 ps behind that inverter would keep -18.5 ps and stop the run at its floor.
Its LVT twin loses 108.0 ps on the same wires, more than the 75.5 ps on which
the 100 ps threshold rests. The costliest tap depends on the driver's
strength and on how far the wire is drawn far more than on the flavour. The
long tap's INVx1 lost 10.8 ps per fF of wire added, and the BUFx2 of
``rebuffer6585`` 3.9 ps.
Taken from the probes, a net is read as it is only from 10 + 124.5 = 134.5,
so 135 ps, behind an RVT driver, and from 10 + 108.0 = 118 ps behind an LVT
or SLVT one. ``flow/margins.tcl`` still gives 106 and 100 ps, and the SRAM
keeps of the recovery (156 and 176 ps for reads) rest on the same tap costs
(75.5 and 95.1 ps). With the probes' costs they would be 80 + 108 = 188 ps
and 80 + 125 = 205 ps for reads, and 26 + 108 = 134 ps and 26 + 125 = 151 ps
for inputs.

Taps
----

A patch input can often be read from several nets. ``eco_derive.py`` lists
every kept net with the input's value, and the stage adds the copies of each
behind buffers and inverters, up to three deep. It reads each candidate's
worst setup slack at its driver in the functional scenes and takes:

#. the same-polarity net with the most slack among those that reach the
   threshold of their driver's flavour, ``eco_tap_slack``: 100 ps behind an
   LVT or SLVT driver and 106 ps behind an RVT one. An input port counts as
   LVT, since the constraints drive it with an LVT BUFx4, and a macro output
   takes the RVT threshold;
#. otherwise the candidate with the most slack of all. A complement is read
   through a free spare inverter placed with the patch, so the patch's wire
   hangs on an inverter's output rather than on the slow net.

A net at its threshold keeps more than the setup floor after the costliest
tap at that drive (see Tap cost above). The ``Taps`` table in
``eco_report.txt`` lists each input with the kept net, the net tapped, its
polarity, its driver's flavour and threshold, and both slacks.

Results
-------

============================== ==============================================
File in ``build/eco/NAME``     Contents
============================== ==============================================
``derive.log``                 changed endpoints, new registers, anchors
``patch.v``, ``mapped.v``      the cut logic, and the same on spare kinds
``final/narthex_seq.*``        database, DEF, netlist and GDS after the ECO
``release/narthex_seq.spef``   the released layout's parasitics
``final/eco_report.txt``       spares used with their places, taps, pins
                               moved, nets whose wiring changed, slack
                               through the taps, slack before and after,
                               the registers picked for the port budgets
``layout/stop_*.rpt``          the worst paths of a figure below its floor
``layout/taps.txt``            the taps' wires and costs, also of a stopped run
``layout/paths/SCENE/``        the worst paths of each figure after the ECO
``final/guard.txt``            cells and connections compared with the release
``layout/eco_metal.log``       the editing session
``layout/session_*.log``       the timing sessions, with the request and result
                               of each
============================== ==============================================

Changes
-------

``rehearsal`` adds the FFT issue parity in bit 108 of the FFT context, one new
register and five gates. On release 1.2 (run 20) every net that carries one of
its four data inputs has 100 ps of setup slack or more, so each is tapped as
it is, and the patch takes six spares and changes the wiring of 17 nets. The
stage read no change of the worst slacks, and the variant's sign-off moved
them by a fraction of a picosecond:

=================== ============= ============= ================ ================
Worst slack (ps)    Stage, before Stage, after  Sign-off, before Sign-off, after
=================== ============= ============= ================ ================
Setup, SS ``func``  55.3          55.3          55.21            55.48
Hold, FF ``func``   11.0          11.0          10.93            10.92
=================== ============= ============= ================ ================

The stage of run 20 listed the 16 nets that it took up and routed again, and
sign-off counted 17 nets routed again. The seventeenth is ``net1248``, from
``rebuffer1248`` to nine loads in the monitors and ports, whose pins did not
change. The first routing pass left four spacing faults, and the router's
repair pass moved a via stack of ``net1248`` beside the spare cluster ``c29``,
at (142.3, 215.8) um, by 0.18 um. The report now takes the list from the
two DEFs and marks such a net as moved, and the guard fails when the list and
the DEFs disagree. Replayed on release 1.2, the stage wrote the same DEF as in run 20
and listed 17 nets, ``net1248`` among them.

On release 1.4 the stage of one-corner sessions took the same five spares as
run 29 and wrote the same wiring (14 nets, ``ECO GUARD PASS``), and the
ECO's netlist is proven equal to the changed RTL. Every figure of every scene,
in ps (release, after the ECO):

=============== =============== =============== ============== ===============
Scene           Setup           Hold            SRAM reads     SRAM inputs
=============== =============== =============== ============== ===============
``ss``          28.79, 28.52    30.03, 30.03    67.69, 67.69   63.64, 63.60
``ff``          214.26, 213.40  11.09, 11.10    367.10, 367.10 447.32, 447.25
``shift_ss``    4055.10,        30.03, 30.03    9015.69,       9014.45,
                4053.91                         9015.69        9014.44
``shift_ff``    4202.11,        11.09, 11.10    9315.10,       9395.32,
                4201.49                         9315.10        9395.25
=============== =============== =============== ============== ===============

On release 1.1 the two bits of the FFT port's ``queue_count`` lay on paths
with 66 and 78 ps of setup slack, and the stage read bit 1 from the output of
the port's own inverter (721 ps) through a spare inverter and bit 0 from a copy
two inverters down (434 ps). Sign-off's timing checks then read setup at
54.05 ps before and 54.02 ps after, where the stage of run 16, which tapped
``queue_count[1]`` itself, had cost 19.7 ps.

``no_spare`` adds a 16-bit count of FFT transfers in bits 127 to 112. Its 87
patch cells need more spares than the clusters near the FFT port hold, so the
run stops (runs 16 and 20). It shows the stop and is never applied. Timed at
950 MHz on release 1.2 it stops in the same way, before any timing, with 23
inverters needed and 9 within reach, since one tap is then read through a
spare inverter. On release 1.4 it stops in the same way, after the taps
are chosen, with 16 SDFH cells needed and 4 within reach.

``timing_stop`` loops the LDPC completion valid back into bit 108 of the LDPC
context. The path from input to output cannot meet the two port budgets, so
the run stops on the setup floor (run 20). It shows that stop and is never
applied. At 950 MHz on release 1.2 the path misses by 178.2 ps at SS, and it
stops on the same path (``eco/timing_stop/README.rst``). Neither patch needed a
change for the grade. On release 1.4 the stage of one-corner sessions stops
on the same path with -95.85 ps at SS and -28.09 ps at FF, where the
two-corner session of run 29 read -128.4 and -48.1 ps.

``probe_rvt_short`` and ``probe_rvt_long`` each move a reserved context bit
onto a net behind an RVT inverter, to measure the tap cost at RVT drive (see
Tap cost above and their own ``README.rst``). They are never applied.
