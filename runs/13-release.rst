Run 13: release 1.0
===================

``make signoff`` ran in a fresh clone of commit 314f96e with an empty build
folder, on 8 threads, and ``signoff run signoff/narthex_seq.toml --release``
followed on the same build. Against run 12, only the documents and the way the
project's scripts read the LEF views had changed, and the final DEF is
identical to that of run 12. The record check compared the figures with the
``runs/signoff.csv`` that run 12 wrote, and all 18 were within their bounds.

.. code-block:: text

   SIGNOFF PASS narthex_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project script passed on the same layout: the ten hand-off read-back
sessions, the cell census (77,717 logic cells), the clock report, the
hold-buffer area (3.84%), the SLVT share (3.67%), the four-state reset check
(no unknown control output in 628 core cycles) and the scan shift simulation
(16 chains, 11,483 flops). Continuous integration passed in another fresh
clone of the same commit with an empty HOME in 7 min 58 s, 7 steps and none
failed.

The release run, with its bars on, gave the same verdict:

.. code-block:: text

   SIGNOFF PASS narthex_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The commit is tagged ``v1.0``.
