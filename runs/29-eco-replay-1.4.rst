Run 29: the metal-only ECO rehearsal replayed on the recovered layout
=====================================================================

The rehearsal (``eco/rehearsal``, the FFT issue parity in context bit 108)
was replayed on the build of commit 55e0e3d after its final DEF matched
``eco/release.sha256`` (``2270090a...``), the layout that run 28 signs off.
The stages time on the 950 MHz constraints, and the variant is signed off at
each grade with its own configuration, both freezing base layers, placement,
ports, pins, pin order and outline against the released DEF.

The stage
---------

``make metal-eco ECO=rehearsal`` found the same change as on release 1.3
(one changed endpoint, one new register and four gates) and took the same
five spares (``spare_c29_nand2_2``, ``spare_c29_invx4_1``,
``spare_c29_xnor2_1``, ``spare_c29_sdfh_2``, ``spare_c24_nor2_3``), since the
spares and their places are those of release 1.3. Fourteen nets have new
wiring, thirteen routed again by the stage and one moved by the router
(``u_monitors._1143_``); the router left no violation and the guard compared
730,004 cells and found 15 pin connections changed and nothing else (``ECO
GUARD PASS``).

The taps, measured again on this layout (worst of the scenes at the tapped
net's own loads, in ps), with the flavour of each tapped net's driver:

======= =========== ============================ ====== ====== ====== ==========================
Input   Net read    Driver                       Before After  Cost   Release 1.3 (run 25)
======= =========== ============================ ====== ====== ====== ==========================
``n0``  ``net5330`` ``rebuffer5330`` BUFx3, SLVT 128.5  117.3  11.2   128.3, 116.1, 12.2
``n1``  ``net8495`` ``input8495`` HB2xp67, LVT   154.4  113.6  40.8   154.4, 113.6, 40.8
``n2``  ``net2375`` ``remap11320`` OA21x2, SLVT  187.6  172.1  15.5   187.5, 171.9, 15.6
clock   leaf 416    (clock tree, SLVT)           77.6   80.4   -2.8   -3.0
======= =========== ============================ ====== ====== ====== ==========================

The costliest tap took 40.8 ps on an LVT driver, under the 42.9 ps from which
the 53 ps margin of LVT and SLVT drivers comes, so that margin is confirmed.
No tapped net has an RVT driver: the taps' nets lie on port paths and in the
fan-in of the held paths, whose cells the recovery leaves as they were. The
RVT margin of 64 ps therefore still rests on the 42.9 ps tap scaled by the
kit's load slopes (run 27), not on a tap measured on an RVT driver.

Worst slack by scene on sign-off's extraction, in ps (release, after; floors
setup 10, hold 5): setup SS 28.3 and 28.2, hold SS 30.0 and 30.0, setup FF
213.7 and 213.7, hold FF 11.1 and 11.1. The patch's endpoints read
``eng_fft_context[108]`` +412.9 ps setup and +51.8 ps hold, the new register
+281.3 and +75.7 ps.

The equivalence check of the ECO's netlist first refused the RVT cells as
undefined modules, because it read the synthesis libraries alone
(``Verdict: REJECTED (exit 3): candidate-undefined-module``, on 55e0e3d);
commits d62e899 and 93c2303 give it the RVT Liberty as well, and then:

.. code-block:: text

   make metal-eco-equiv ECO=rehearsal
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The two stops
-------------

Both negative cases stopped once on this layout without writing a database
(exit status 2 from make):

.. code-block:: text

   eco/no_spare:
   ECO STOP: no free SDFH spare within 30.0 um of (143.3, 250.9) um for patch cell r_n87$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_L), the nearest free one 36.2 um away. The patch needs 16 SDFH cells; 2 of the 80 such spares lie within reach of this one.
   Error: eco_metal.tcl, 441 no database written: the spares cannot take the patch

   eco/timing_stop:
   ECO STOP: worst setup slack of scene ss would fall from 28.3 to -128.4 ps, below the floor of 10 ps, on the path from cpl_ldpc_valid to eng_ldpc_context[108] (build/eco/timing_stop/layout/stop_setup_ss.rpt).
   ECO STOP: worst setup slack of scene ff would fall from 213.7 to -48.1 ps, below the floor of 10 ps, on the path from cpl_ldpc_valid to eng_ldpc_context[108] (build/eco/timing_stop/layout/stop_setup_ff.rpt).
   Error: eco_metal.tcl, 775 no database written: the patch takes timing below its floor

Sign-off of the variant at each grade
-------------------------------------

Both variant sign-offs ran on the main build (the rehearsal's build folder
and the released final DEF of ``2270090a...``, which the flow of 0542cff
wrote), from checkouts of commits 7821878 and a5a29f4, with ``--record``,
each beside a sign-off of run 28:

.. code-block:: text

   signoff run signoff/narthex_seq_eco.toml -D eco=rehearsal --out build/signoff/narthex_seq-rehearsal -j 8 --record
   SIGNOFF PASS narthex_seq-rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   signoff run signoff/narthex_seq_950_eco.toml -D eco=rehearsal --out build/signoff/narthex_seq_950-rehearsal -j 8 --record
   SIGNOFF PASS narthex_seq_950-rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 850 MHz variant took 60 minutes and the 950 MHz variant 50 minutes. In
each, ``frozen`` found 0 changes in base layers, placement, ports, pins, pin
order and outline, and counted 0 cells added, removed, resized or moved and
14 nets routed again, the stage's list.
``equiv`` proved the layout's netlist equal to the changed RTL (11,488
registers, 876 outputs and 2,004 macro inputs, with ``scan_en`` at 0). At
850 MHz the variant reads setup +90.52 ps and hold +11.10 ps, power
113.58 mW with 2.71 mW of leakage at the typical corner, and IR drop 0.52%;
at 950 MHz setup +28.52 ps and hold +11.10 ps, power 126.71 mW. Against the
release (run 28) setup moved by -0.27 ps at both grades and hold by
+0.001 ps.
