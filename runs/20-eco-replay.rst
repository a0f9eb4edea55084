Run 20: the metal-only ECO rehearsal replayed on release 1.2
============================================================

The ECO stage now times on sign-off's parasitics, reads the constraints after
them, chooses each patch input's tap by its setup slack and stops below a
timing floor (commit 02f78fe, ``eco/README.rst``). The rehearsal
(``eco/rehearsal``, the FFT issue parity in context bit 108) was replayed in
the clone of run 19, on its build, with the checksum of
``eco/release.sha256`` matching the rebuilt release DEF.

The stage
---------

``make metal-eco ECO=rehearsal`` took 3 min 52 s on 8 threads. The
comparison of the two netlists found one changed endpoint
(``eng_fft_context[108]``), one new register and five gates, cut at five
anchors. Every tap had 100 ps of setup slack or more, so each was read as it
is, with no spare inverter:

======== =================== ========== =================== ========== ==========
Input    Kept net            Slack (ps) Net tapped          Slack (ps) Candidates
======== =================== ========== =================== ========== ==========
``n0``   ``net5952``         111.1      ``net6585``         259.8      3
``n1``   ``net8583``         136.2      ``net8583``         136.2      1
``n2_b`` ``_04568_``         144.9      ``_04568_``         144.9      2
``n3_b`` ``_04567_``         167.6      ``net6361``         398.8      3
======== =================== ========== =================== ========== ==========

In release 1.1 the net of ``queue_count[1]`` (``n2_b``) had 66 ps and took
the patch's load on one of the slowest paths; with the new tree it has 144.9
ps. The patch took six spares, as on 1.1: ``spare_c29_sdfh_1``,
``spare_c29_aoi21_1``, ``spare_c29_xor2_1``, ``spare_c29_invx2_1``,
``spare_c34_invx4_1`` and ``spare_c23_nor2_3``. Sixteen nets were routed
again with no router violation, and the guard compared 728,913 cells and
found 18 pin connections changed and nothing else (``ECO GUARD PASS``). No
repair buffer was needed. ``make metal-eco-equiv ECO=rehearsal`` proved the
ECO's netlist equal to the changed RTL (``Verdict: EQUIVALENT (exit 0)``).

Sign-off of the variant
-----------------------

``signoff run signoff/narthex_seq_eco.toml -D eco=rehearsal --record`` on 4
threads, beside the release run, took 62 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 416 s
   PASS  frozen       6 of 6 items passed, 450 s
   PASS  slack        36 of 36 items passed, 901 s
   PASS  bench        16 of 16 items passed, 1392 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS narthex_seq-rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found 0 changes in each of base layers, placement, ports, pins, pin
order and outline, and counted 0 cells added, removed, resized or moved and 17
nets routed again. The stage lists 16; we have not found which seventeenth
net sign-off counts. The two directed cases and the completion
queue's unit bench ran on the changed RTL as extra benches and passed.

Before and after, in ps:

==================== ================ =============== ================= ================
Worst slack          Stage, release   Stage, after    Sign-off, release Sign-off, after
==================== ================ =============== ================= ================
Setup, SS ``func``   55.3             55.3            55.21             55.48
Hold, FF ``func``    11.0             11.0            10.93             10.92
Patch port, setup                     483.7                             
Patch port, hold                      48.2
New register, setup                   262.7
New register, hold                    102.0
==================== ================ =============== ================= ================

The stage predicted no change, and sign-off moved setup by +0.27 ps and hold
by -0.01 ps. The new register adds a sink to the core tree, which moves the
mean clock arrival and so the port budgets that count from it; the stage
reads the constraints before its edit and does not measure them again. On the
1.1 rehearsal (run 16) the old stage had read a loss of 6.9 ps where sign-off
found 19.7 ps. Replayed on 1.1 during the stage's development, with the
timing-only checks of the variant's sign-off, the new stage read 54.2 to
54.3 ps and sign-off 54.05 to 54.02 ps.

Stops
-----

Both stopping changes ran once on the same build and wrote no database:

.. code-block:: text

   make metal-eco ECO=no_spare (2 min 32 s, exit 2)
   ECO STOP: no free INV spare within 30.0 um of (144.6, 233.6) um for patch cell _078_ (INVx2_ASAP7_75t_L), the nearest free one 38.3 um away. The patch needs 22 INV cells; 6 of the 120 such spares lie within reach of this one.
   ECO STOP:   SDFH     needs  16, spares within reach   4
   no database written: the spares cannot take the patch

   make metal-eco ECO=timing_stop (3 min 34 s, exit 2)
   ECO STOP: worst setup slack of scene ss would fall from 55.3 to -165.8 ps, below the floor of 10 ps, on the path from cpl_ldpc_valid to eng_ldpc_context[108] (build/eco/timing_stop/layout/stop_setup_ss.rpt).
   ECO STOP: worst setup slack of scene ff would fall from 264.5 to -54.9 ps, below the floor of 10 ps, on the path from cpl_ldpc_valid to eng_ldpc_context[108] (build/eco/timing_stop/layout/stop_setup_ff.rpt).
   no database written: the patch takes timing below its floor

``timing_stop`` loops ``cpl_ldpc_valid`` back to bit 108 of the LDPC context
through no register, so the two port budgets leave no time for the wire. It
shows the stop on the floor, not the cost of a tap alone: no tap in the
rehearsals cost more than 32 ps, and the release has 55 ps.
