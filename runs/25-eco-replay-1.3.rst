Run 25: the metal-only ECO rehearsal replayed on release 1.3, at both grades
===========================================================================

The rehearsal (``eco/rehearsal``, the FFT issue parity in context bit 108)
was replayed in the clone of run 24, on its build, after the final DEF there
matched ``eco/release.sha256`` (``ff6f30d5...``). The ECO stages time on the
950 MHz constraints (``ECO_FUNC_SDC``), and the variant is signed off at each
grade with its own configuration: ``narthex_seq_eco.toml`` gives
``narthex_seq-rehearsal`` and ``narthex_seq_950_eco.toml`` gives
``narthex_seq_950-rehearsal``. Both freeze the base layers, placement, ports,
pins, pin order and outline against the released DEF, and prove the variant
equal to the changed RTL.

The stage
---------

``make metal-eco ECO=rehearsal`` took 7 minutes on 8 threads, beside the
release run. The comparison of the two netlists found one changed endpoint
(``eng_fft_context[108]``), one new register and four gates, cut at four
anchors (the core reset's first synchronizer stage, ``eng_fft_ready``,
``eng_fft_valid`` and the clock). The patch took five spares:

================== ======================= ================== =======
Spare              Kind                    Patch cell         From aim
================== ======================= ================== =======
spare_c29_nand2_2  NAND2x1                 ``_06_``           18.7 um
spare_c29_invx4_1  INVx4                   ``_05_``           8.4 um
spare_c29_xnor2_1  XNOR2x1                 ``_07_``           14.6 um
spare_c29_sdfh_2   SDFHx1                  the new register   10.2 um
spare_c24_nor2_3   NOR2x1                  ``_08_``           10.3 um
================== ======================= ================== =======

Every tap had more than the 10 ps floor after its cost, and the two with
100 ps or more at their own net were read as they are:

======= =========== ============ =========== ============ ========== =========
Input   Kept net    Slack (ps)   Net tapped  Setup before Setup after Cost (ps)
======= =========== ============ =========== ============ ========== =========
``n0``  ``net8145`` 96.2         ``net5330`` 128.3        116.1      12.2
``n1``  ``net8495`` 154.4        ``net8495`` 154.4        113.6      40.8
``n2``  ``net2375`` 187.5        ``net2375`` 187.5        171.9      15.6
clock   ``clknet_leaf_416_core_clk`` 128.0  131.0        -3.0
======= =========== ============ =========== ============ ========== =========

``n0``'s kept net had 96.2 ps, under ``eco_tap_slack``, so the stage chose
among six nets of the same signal and tapped the one with most slack. The
slack is the worst of the scenes at the tapped net's own loads, before the
edit and after the last route. Fifteen nets have new wiring (listed in
``eco_report.txt``): thirteen routed again by the stage and two that the
router moved although the stage left them alone (``net4432`` and
``u_monitors._1143_``). One endpoint pin moved (``_20556_/A``). The router
left no violation, no repair was needed, and the guard compared 730,004
cells and found 15 pin connections changed and nothing else (``ECO GUARD
PASS``).

``make metal-eco-equiv ECO=rehearsal`` proved the ECO's netlist equal to the
changed RTL (``Verdict: EQUIVALENT (exit 0)``, 5 min 44 s).

The two stops
-------------

Both negative cases were run once on the same layout and stopped without
writing a database (exit status 2 from make):

.. code-block:: text

   eco/no_spare:
   ECO STOP: no free SDFH spare within 30.0 um of (143.3, 250.9) um for patch cell r_n84$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_L), the nearest free one 36.2 um away. The patch needs 16 SDFH cells; 2 of the 80 such spares lie within reach of this one.
   ECO STOP:   INV      needs  22, spares within reach   6
   Error: eco_metal.tcl, 441 no database written: the spares cannot take the patch

   eco/timing_stop:
   ECO STOP: worst setup slack of scene ss would fall from 28.3 to -112.7 ps, below the floor of 10 ps, on the path from cpl_ldpc_valid to eng_ldpc_context[108] (build/eco/timing_stop/layout/stop_setup_ss.rpt).
   ECO STOP: worst setup slack of scene ff would fall from 213.7 to -42.6 ps, below the floor of 10 ps, on the path from cpl_ldpc_valid to eng_ldpc_context[108] (build/eco/timing_stop/layout/stop_setup_ff.rpt).
   Error: eco_metal.tcl, 775 no database written: the patch takes timing below its floor

Sign-off of the variant at each grade
-------------------------------------

Both variant sign-offs ran in a clone of commit a6c1b9b on the build of run
24's first clone (the same final DEF), with ``--record``:

.. code-block:: text

   signoff run signoff/narthex_seq_eco.toml -D eco=rehearsal --out build/signoff/narthex_seq-rehearsal -j 4 --record
   SIGNOFF PASS narthex_seq-rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   signoff run signoff/narthex_seq_950_eco.toml -D eco=rehearsal --out build/signoff/narthex_seq_950-rehearsal -j 4 --record
   SIGNOFF PASS narthex_seq_950-rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 850 MHz variant took 99 minutes on 4 threads and the 950 MHz variant 54
minutes on 6 threads, each beside other sign-offs.
The first run of the 950 MHz variant, on commit cefc517, failed ``power``
because its workload ran at the 850 MHz period, which commit a6c1b9b mended
(run 24); its second run was ended by the machine running out of memory with
three sign-offs side by side, and the run above is its third. In each
variant ``frozen`` found 0 changes in base layers, placement, ports, pins,
pin order and outline, and counted 0 cells added, removed, resized or moved
and 15 nets routed again at each grade. ``equiv``
proved the layout's netlist equal to the changed RTL (11,488 registers, 876
outputs and 2,004 macro inputs, with ``scan_en`` at 0).

The seventeenth net
-------------------

Run 20's variant counted 17 nets routed again against the stage's list of 16.
The stage now lists every net whose wiring differs between the released and
the changed DEF, read from both files (``scripts/eco_wiring.py``), and marks
the nets that it did not route itself as moved. Read that way, run 20's
layouts differ in 17 nets; the seventeenth is ``net1248``, on which the
router moved a via by 0.18 um near spare cluster ``c29`` while routing the
patch beside it. On release 1.3 the stage lists 15 nets, two of them moved
by the router (``net4432`` and ``u_monitors._1143_``), and sign-off counts 15
at both grades, so the two lists now agree.

Before and after
----------------

Worst slack in ps. The stage times at 950 MHz only, on sign-off's parasitics;
sign-off times each grade:

==================== ============== ============= ================= ================
Worst slack          Stage, release Stage, after  Sign-off, release Sign-off, after
==================== ============== ============= ================= ================
Setup, SS, 950 MHz   28.3           28.3          28.79         29.20
Hold, FF, 950 MHz    11.2           11.2          11.20         11.20
Setup, SS, 850 MHz   (not timed)    (not timed)   90.79             91.20
Hold, FF, 850 MHz    (not timed)    (not timed)   11.20             11.20
Patch port, setup                   424.4
Patch port, hold                    48.1
New register, setup                 284.3
New register, hold                  74.2
==================== ============== ============= ================= ================

The release columns of sign-off are those of ``narthex_seq`` and
``narthex_seq_950`` in run 24. At 850 MHz setup moved by +0.41 ps and hold by
+0.001 ps, and at 950 MHz by +0.41 ps and +0.001 ps; the worst paths are
the same (``cpl_mimo_valid`` to ``u_queue.cpl_room[3]`` for setup, a scan link
in the scoreboard for hold). As in run 20, the new register adds a sink to the
core tree and so moves the mean clock arrival that the port budgets count
from, which the stage does not measure again.
