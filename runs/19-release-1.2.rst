Run 19: release 1.2
===================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit d11f0ef
with an empty build folder on 8 threads and took 56 minutes. It rebuilt
everything from synthesis. The final DEF has the sha256 that the trials of run
17 gave (``aeed84c8...``, in ``eco/release.sha256``), so the layout repeats
exactly from committed files.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 937 s
   PASS  clocks       16 of 16 items passed, 1958 s
   PASS  drc          3 of 3 items passed, 1688 s
   PASS  mutants      2 of 2 items passed, 1816 s
   PASS  ir           2 of 2 items passed, 2103 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS narthex_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project script that ``make signoff`` runs passed on the same layout:

=========================== ================================================
Script                      Result
=========================== ================================================
Hand-off read-back          11 sessions passed, ``boundary`` among them: the
                            abstract and the four pin files equal release
                            1.1's
Clock report                core insertion 186.7 to 251.4 ps at SS (cap 350),
                            skew 33.5 ps at SS and 24.1 ps at FF (limit 80)
Hold-buffer area            378.8 um2, 3.78% of 10,017.9 um2 (limit 10%)
SLVT share                  4.65% (limit 25%)
Four-state reset check      no unknown control output in 628 core cycles
Scan shift simulation       16 chains, 11,483 flops, no mismatch
Cell census                 77,666 logic cells, 880 spare cells (80 ties) in
                            40 clusters, farthest logic cell 24.9 um from a
                            cluster (limit 27)
GDS outline                 41 layers, every shape inside the die
=========================== ================================================

``signoff run signoff/narthex_seq.toml --release`` then ran on the same build,
with the record just written, and took 45 minutes on 6 threads:

.. code-block:: text

   SIGNOFF PASS narthex_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report says ``release: true``, with nothing left unrun. Continuous integration (``.ci/run``) passed in a fresh clone of
the same commit with an empty ``HOME``: ``ci: 8 passed, 0 failed`` in 8 min 31 s.

Against release 1.1
-------------------

=========================== ============ ============ ==========================
Figure                      Run 14 (1.1) Run 19 (1.2) Note
=========================== ============ ============ ==========================
Setup, SS ``func`` (ps)     +54.0        +55.2        ECO repairs setup to 55
Hold, FF (ps)               +9.95        +10.9        ECO repairs hold to 11 on
                                                      sign-off's parasitics
Core skew, SS (ps)          61.4         33.5         tree built without regions
Core skew, FF (ps)          58.8         24.1
Core insertion, SS (ps)     290.5        251.4
Mean register arrival, SS   235.3        210.9
Hold buffers (um2)          441.8        378.8
SLVT share                  3.04%        4.65%        setup repair of the ECO
Logic cells                 78,389       77,666
Placed cells, sign-off      79,542       78,819
Utilization, final          55.6%        55.6%
Wire length (um)            801,804      788,526
IR drop                     0.69%        0.49%
Power (mW, estimate)        114.0        113.7
Coverage, lines/branches    99.7/99.7%   99.74/99.74%
Mutants                     27/30, 20/20 27/30, 20/20
=========================== ============ ============ ==========================

The worst setup path starts at the port ``cpl_mimo_valid`` and ends at
``u_queue.promised[8]``; the worst hold path ends at the write data of
``g_ring[2]`` (an estimate, since the macro's view is typical only). The
latest core sink is ``g_ring[3]``, one of the four ring memories of the north
band, whose clock pins lie 70 to 100 um from any leaf buffer (run 17).

The static drop fell from 0.69 to 0.49% with the grid and the macro power
unchanged. We have not traced which currents moved.
