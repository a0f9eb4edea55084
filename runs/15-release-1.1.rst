Run 15: release 1.1
===================

``make signoff`` ran in a fresh clone of commit 8810743 with an empty build
folder, on 8 threads, and ``signoff run signoff/narthex_seq.toml --release``
followed on the same build. Against run 14 only the hand-off check (which now
allows the spare registers' unclocked clock pins), the completion queue's unit
bench and proof, and the documents had changed. The final DEF is identical to
that of run 14, and its sha256 is the one in ``eco/release.sha256``. The
record check compared the figures with the ``runs/signoff.csv`` that run 14
wrote, and all 18 were within their bounds.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 48 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  structure    7 of 7 items passed, 57 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 109 s
   PASS  crossings    10 of 10 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  placement    4 of 4 items passed, 394 s
   PASS  lvs          7 of 7 items passed, 544 s
   PASS  grid         7 of 7 items passed, 562 s
   PASS  electrical   13 of 13 items passed, 758 s
   PASS  parasitics   3 of 3 items passed, 760 s
   PASS  slack        36 of 36 items passed, 764 s
   PASS  corners      11 of 11 items passed, 764 s
   PASS  rtl          7 of 7 items passed, 1080 s
   PASS  gatesim      24 of 24 items passed, 1162 s
   PASS  power        4 of 4 items passed, 1209 s
   PASS  macros       15 of 15 items passed, 1265 s
   PASS  drc          3 of 3 items passed, 1753 s
   PASS  mutants      2 of 2 items passed, 1810 s
   PASS  clocks       16 of 16 items passed, 1832 s
   PASS  exceptions   3 of 3 items passed, 1832 s
   PASS  constrained  19 of 19 items passed, 1833 s
   PASS  sdc          21 of 21 items passed, 1834 s
   PASS  routing      5 of 5 items passed, 1854 s
   PASS  ir           2 of 2 items passed, 1915 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS narthex_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project script passed on the same layout, in 3,045 s for the whole
target: the ten hand-off read-back sessions (each constraint file within
0.005 ps of the committed constraints at every port, and the 80 unclocked
pins all spare registers' clocks), the cell census (78,389 logic cells, 880
spare cells in 40 clusters, farthest logic cell 24.9 um from a cluster), the
GDS outline (41 layers inside the die), the clock report (skew 61.4 ps at SS,
insertion at most 290.5 ps), the hold-buffer area (4.40%), the SLVT share
(3.04%), the four-state reset check (no unknown control output in 628 core
cycles) and the scan shift simulation (16 chains, 11,483 flops).

The release run, with its bars on (1,704 s), also compared the record and
wrote ``release: true`` in its report:

.. code-block:: text

   SIGNOFF PASS narthex_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Continuous integration (``.ci/run``) passed in another fresh clone of the same
commit with an empty HOME in 7 min 42 s, 8 steps and none failed, the staging
proof among them.
