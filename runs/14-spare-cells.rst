Run 14: spare cells and the inset core, whole sign-off
======================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit c48a99f
with an empty build folder, on 8 threads. Against run 12 the netlist is the
same. The floorplan now places 40 clusters of spare cells (800 gates and
registers, 80 tie cells) before the standard cells, and the core stands two
rows inside the die at north and south. The final DEF is identical to that of
an earlier build of the same inputs in another folder, and its sha256 is the
one in ``eco/release.sha256``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  design       14 of 14 items passed, 78 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 111 s
   PASS  crossings    10 of 10 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  grid         7 of 7 items passed, 255 s
   PASS  lvs          7 of 7 items passed, 467 s
   PASS  parasitics   3 of 3 items passed, 621 s
   PASS  electrical   13 of 13 items passed, 621 s
   PASS  slack        36 of 36 items passed, 625 s
   PASS  placement    4 of 4 items passed, 626 s
   PASS  corners      11 of 11 items passed, 625 s
   PASS  macros       15 of 15 items passed, 1030 s
   PASS  power        4 of 4 items passed, 1236 s
   PASS  gatesim      24 of 24 items passed, 1248 s
   PASS  rtl          7 of 7 items passed, 1316 s
   PASS  routing      5 of 5 items passed, 1804 s
   PASS  drc          3 of 3 items passed, 1842 s
   PASS  clocks       16 of 16 items passed, 1869 s
   PASS  exceptions   3 of 3 items passed, 1870 s
   PASS  constrained  19 of 19 items passed, 1870 s
   PASS  sdc          21 of 21 items passed, 1871 s
   PASS  mutants      2 of 2 items passed, 1903 s
   PASS  ir           2 of 2 items passed, 2031 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS narthex_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record step wrote ``runs/signoff.csv`` afresh. The project's scripts on the
same layout:

=========================== ================================================
Script                      Result
=========================== ================================================
Clock report                core insertion 192.6 to 290.5 ps at SS (cap 350),
                            skew 61.4 ps at SS and 58.8 ps at FF (limit 80)
Hold-buffer area            441.8 um2, 4.40% of 10,030.8 um2 (limit 10%)
SLVT share                  3.04% (limit 25%)
Four-state reset check      no unknown control output in 628 core cycles
Scan shift simulation       16 chains, 11,483 flops, no mismatch
Cell census                 78,389 logic cells, 880 spare cells (80 ties) in
                            40 clusters, 110.2 um2, farthest logic cell 24.9 um
                            from a cluster (limit 27)
GDS outline                 41 layers, every shape inside the die
Hand-off read-back          FAIL: pins, GDS and the four Liberty sessions
                            passed, the four constraint sessions failed
=========================== ================================================

The constraint sessions failed on a warning of ``check_setup``: 80 unclocked
register pins. They are the clock pins of the spare registers, which are tied
low by design. Commit 84c0ed8 runs the clock check on its own and fails only on
an unclocked pin that is not a spare register's clock; on this build all four
sessions then pass, with every port of every file within the tolerance of the
committed constraints. The check was seen to fail with the ring clock taken
out of a file.

=========================== ============ ============ ================================
Figure                      Run 12 (1.0) Run 14       Cause
=========================== ============ ============ ================================
Setup, SS ``func`` (ps)     +36.8        +54.0        another placement
Hold, FF (ps)               +11.0        +9.95        worst end moved to ``cq_ready``
Core skew, SS (ps)          41.8         61.4         not isolated, see below
Hold buffers (um2)          379.2        441.8        more shift and ordinary paths
Placed cells, sign-off      77,990       79,542       880 spare cells, more repair
Utilization, final          55.1%        55.6%        spares, smaller core
IR drop                     0.70%        0.69%
=========================== ============ ============ ================================

Hold is lower than at 1.0. Its worst end is now the input ``cq_ready`` to
``u_queue.level[0]`` at FF, which the router's timer read at +12.3 ps after the
timing ECO (repaired to a 12 ps margin) and sign-off reads at +9.95 ps. On run
12 the two differed by 1.1 ps. Skew rose at both corners: the latest sinks, in
the scoreboard, arrive 17 ps later (290.5 against 273.6 ps at SS), and the
ring memories spread over 34.7 ps instead of 12.4. The macros of the bands
moved by up to 2.16 um with the inset core, and the clusters take sites in
every region, but we have not tied the change to either.
Both the skew and the insertion stay inside their limits, and port skew at
sign-off is 26.4 ps of the 58.8 ps allowed.
