Run 08: whole sign-off passes
=============================

RTL at commit 5137fd8, flow at feaafee, built by ``make signoff
SIGNOFF_FLAGS=--record`` at 8 threads on the database of run 07 with the GDS
streamed again. The sign-off took 26 minutes and the project's checks about
two more. This run wrote ``runs/signoff.csv``.

::

  PASS  lock         2 of 2 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        16 of 16 items passed
  PASS  crossings    10 of 10 items passed
  PASS  coverage     3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  grid         7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed
  PASS  placement    4 of 4 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  rtl          7 of 7 items passed
  ...
  PASS  sdc          21 of 21 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 174 pin shapes on M6; VSS over its 174 pin shapes on M6
  PASS  routing      5 of 5 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS narthex_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks on the same layout:

::

  clock core_clk: 11076 sinks
    insertion_max_ps 257.9 at g_class\[2\].u_context_low.u_macro
    skew_ps          39.2
  hold buffers take 3.64 % of the standard-cell area
  SLVT share 5.27 %, limit 25 %
  no unknown control output in 628 core cycles after reset: ...
  SCAN SHIFT PASS: 16 chains, 11149 flops, 1554 shift cycles

The mutant check drew the same 50 mutants as before and caught 27 of 30 and
20 of 20. The block is flat, so this sign-off timing is also the flat timing of
the block. Timing through the SRAM macros rests on their typical-only Liberty
with a 10% derate and is an estimate.

RTL freeze is declared at commit 5137fd8. At freeze, 52% starting utilization
gives a die of 156.546 x 313.2 um, 49,030 um2.

``make signoff`` in a fresh clone of commit 986929a, with an empty build
folder, rebuilt every stage from synthesis in about 5 minutes and ended
``SIGNOFF PASS narthex_seq: 29 passed``; its record check found the 18 figures
within 2% of ``runs/signoff.csv``, and the project's checks passed.
