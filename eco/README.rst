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
#. ``flow/eco_metal.tcl`` opens the released database on those parasitics and
   chooses the net that each patch input taps (see Timing below). It gives
   each patch cell the nearest free spare of its function, lifts the spares'
   inputs off their tie nets, wires the taps and new nets, and moves each
   changed endpoint to its new driver. A new register takes the leaf clock
   net of the nearest register of the same clock. The touched nets are routed
   again incrementally, and the layout is extracted again as sign-off will
   extract it. A patch endpoint that misses its margin but still meets setup
   gets a free spare buffer in front of it, and the nets are routed again.
   The slack through each tap is read before and after (see Tap cost below).
#. The worst slack of every scene is compared with its floor. A scene below
   its floor stops the run.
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

Run the stage in a checkout of the release with its own build folder, as make
built it. The layout stages' stamps hold the paths of their inputs, so a build
folder named by another path (an absolute ``FLOW_BUILD``, say) makes make
rebuild the layout before the checksum is compared.

A run stops with lines that begin with ``ECO STOP``, and writes no database,
when a patch cell finds no free spare of its function within reach, when a
patch endpoint that needs a repair buffer finds none, or when a scene's worst
slack would fall below its floor.

Settings
--------

``flow/eco_config.tcl`` holds the settings.

========================== ======= ==========================================
Setting                    Value   Use
========================== ======= ==========================================
``eco_spare_reach``        30 um   largest distance from a patch cell's aim,
                                   the mean place of what it connects, to
                                   its spare
``eco_tap_slack``          100 ps  setup slack at which a kept net is tapped
                                   as it is
``eco_setup_floor``        10 ps   least worst setup slack after the ECO, in
                                   every scene
``eco_hold_floor``         5 ps    least worst hold slack after the ECO
``eco_patch_setup_margin`` 10 ps   setup margin of the patch's own endpoints
``eco_patch_hold_margin``  10 ps   hold margin of the patch's own endpoints
``eco_repair_rounds``      3       rounds of buffer repair at those endpoints
========================== ======= ==========================================

A floor stops the run only where the release itself lay above it, so a
release that already sits lower never stops an ECO that leaves it as it was.
A run with ``ECO_FUNC_SDC=constraints/func.sdc`` in its environment times the
850 MHz grade instead, which we use only to compare the grades.

Timing
------

The stage times on the parasitics that sign-off extracts, with the same
derates and libraries, and with the functional constraints of the flow's mode
list (``mode_sdc`` in ``flow/config.tcl``). From release 1.3 these are the
950 MHz grade's, ``constraints/func_950.sdc``, which are stricter than the
850 MHz ones in every setup bound and equal in every hold bound, so an ECO
that meets its floors at 950 MHz meets them at 850 MHz too.

Its earlier version timed on the router's own extraction and read the
constraints before the parasitics. In the rehearsal of release 1.1 it then
read the worst setup at SS as 45.8 ps before the change and 38.9 ps after it,
where sign-off read 54.0 and 34.3 ps. The 12.8 ps between the two losses came
from two sources, which we measured by timing both layouts in the router with
sign-off's own SPEF:

===================================================== ======= =========
Worst setup at SS, ``func`` (ps)                      Release After ECO
===================================================== ======= =========
router's extraction, constraints read first           45.8    38.9
sign-off's parasitics, constraints read first         45.3    34.2
sign-off's parasitics, read before and after          54.2    34.2
sign-off                                              54.0    34.3
===================================================== ======= =========

The release's worst path starts at the port ``cpl_mimo_valid``, whose input
delay counts from the mean clock arrival at the registers. The constraints
measure that arrival when they are read, so with no parasitics loaded yet the
router set the port budgets about 9 ps late. The stage now reads the
parasitics before the constraints and again after them.

After the ECO the worst path runs from ``g_class[0].u_port.queue_count[1]`` to
``u_regs.counter[77]``, through the net that the patch tapped. The router's
extractor read that path 4.7 ps faster than sign-off's (7.5 ps before the
change). It guesses the layers' resistance from their sizes
(``tools/README.rst``). The stage therefore writes a DEF after each routing round and
extracts it with the hand-off extraction, whose SPEF equals sign-off's apart
from the date line. The derate (5%), corner and libraries are the same in
both, and add nothing. Note that the tap cost that path 35.0 ps in the router
and 32.1 ps at sign-off, and the old figure of 6.9 ps compared two different
paths.

On sign-off's parasitics the stage's timer agrees with sign-off to within a
fraction of a picosecond near the limit. Over every endpoint with less than
100 ps of slack, in both layouts, it read setup at most 0.3 ps and hold at
most 0.9 ps above sign-off, and up to 10 ps (setup) and 25 ps (hold) below it
at some ports. The setup floor is therefore not a correlation margin. It is
the margin to which the layout stages repair setup, so that an ECO leaves
the next one what the release had. Hold changes only at the patch's own
endpoints, which keep their own margin, and at the ports as the mean clock
arrival moves, so its floor lies under the release's 10 ps.

Tap cost
--------

A tap adds a spare's input and the wire to it to a kept net, so every path
through that net gets slower. The stage reads, for each tap, the worst setup
slack at the tapped net's own loads before the edit and after the last route,
which keeps the patch's new paths out of the figure. For a new register it
reads the other registers on the leaf clock net that it joins. The table
``Slack through the taps`` in ``eco_report.txt`` (and ``layout/taps.txt``,
which a stopped run writes too) gives both readings and the loss.

The rehearsal on the layout of release 1.2 lost this much at the taps, in ps.
The stage's figures come from its own timer on sign-off's parasitics, and the
cross-check from a separate OpenROAD session with sign-off's libraries and
SPEF, which reads the constraints once after the parasitics:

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
taps need. A net with ``eco_tap_slack`` (100 ps) or more keeps more than the
floor after the costliest tap measured (75.5 ps), so the margin has to cover
only a tap on a net below that, which the stage takes when no copy of the
input has more. In the rehearsal at 950 MHz that was ``n1``: its one
candidate had 61.2 ps and kept 18.3 ps, a loss of 42.9 ps. The margin is
therefore the stage's setup floor plus that loss, 10 + 42.9 = 52.9 ps, and
the layout stages repair setup to 53 ps. A tap that costs more on a net
below 100 ps stops the run at the floor rather than passing.

On the layout of release 1.3 (run 25, 950 MHz constraints) the rehearsal's
synthesis cut the patch at three inputs and the clock, and every tap kept
more than the floor:

============================== ============= ============ ======
Tap (net read)                 Before (ps)   After (ps)   Cost
============================== ============= ============ ======
``n0`` (``net5330``)           128.3         116.1        12.2
``n1`` (``net8495``)           154.4         113.6        40.8
``n2`` (``net2375``)           187.5         171.9        15.6
new register, leaf clock       128.0         131.0        -3.0
============================== ============= ============ ======

``n1`` again reads ``eng_fft_ready`` behind its input buffer and costs about
as much as on 1.2 (40.8 against 42.4 and 42.9 ps). The cross-check session
was not run on 1.3.

Taps
----

A patch input can often be read from several nets. ``eco_derive.py`` lists
every kept net with the input's value, and the stage adds the copies of each
behind buffers and inverters, up to three deep. It reads each candidate's
setup slack at its driver and takes:

#. the same-polarity net with the most slack, if it has ``eco_tap_slack``
   or more, since a tap costs its paths far less than that;
#. otherwise the candidate with the most slack of all. A complement is read
   through a free spare inverter placed with the patch, so the patch's wire
   hangs on an inverter's output rather than on the slow net.

A net with ``eco_tap_slack`` keeps more than the setup floor after the
costliest tap measured (75.5 ps, see Tap cost above). The
``Taps`` table in ``eco_report.txt`` lists each input with the kept net, the
net tapped, its polarity and both slacks.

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
                               through the taps, slack before and after
``layout/stop_*.rpt``          the worst paths of a scene below its floor
``layout/taps.txt``            slack through the taps, also of a stopped run
``final/guard.txt``            cells and connections compared with the release
``layout/eco_metal.log``       the layout session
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
spare inverter.

``timing_stop`` loops the LDPC completion valid back into bit 108 of the LDPC
context. The path from input to output cannot meet the two port budgets, so
the run stops on the setup floor (run 20). It shows that stop and is never
applied. At 950 MHz on release 1.2 the path misses by 178.2 ps at SS, and it
stops on the same path (``eco/timing_stop/README.rst``). Neither patch needed a
change for the grade.
