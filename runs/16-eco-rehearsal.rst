Run 16: metal-only ECO rehearsal
================================

The rehearsed change (``eco/rehearsal``) shows the FFT issue parity in the
reserved context bit 108: one register that flips after each FFT transfer and
is cleared by the core reset. It stays out of the released RTL. The directed
steps of its bench patch ran in the simulator on a scratch copy of the
sources, first with the released RTL and then with the change:

.. code-block:: text

   released RTL, bench patch only:
   BENCH FAIL: cycle 118: class 0 offered slot 4 with reserved bits 00000, expected 00001
   BENCH FAIL: cycle 119: class 0 offered slot 4 with reserved bits 00000, expected 00001
   ...
   with the change:
   fft_parity: 128 FFT offer cycles with bit 108 at 0 and 95 at 1, 81 and 51 of them with ready low
   fft_parity: 3 core resets in the test, 2 of them with the parity at 1
   BENCH PASS

The bench already runs the twelve plusargs that the sign-off allows, so the
variant's bench runs these steps at the end of ``core_reset`` (their own
plusarg is ``fft_parity``).

The stage
---------

``make metal-eco ECO=rehearsal`` ran in the clone of run 14, brought to commit
84c0ed8, on 8 threads, in 102 s. Make found the released layout up to date, and
its DEF matched ``eco/release.sha256`` (the same DEF as run 15). The comparison
of the two netlists found one changed endpoint (``eng_fft_context[108]``, a
tied output before), one new register and five gates, cut at five anchors:
the core reset, ``eng_fft_ready``, the two bits of the FFT port's
``queue_count`` and ``core_clk``. Synthesis mapped them onto the spare kinds,
and the stage gave them these spares:

===================== ========== ================ ==========
Spare                 Kind       Place (um)       From aim
===================== ========== ================ ==========
``spare_c29_sdfh_1``  SDFHx1     140.00, 214.78   15.8 um
``spare_c29_aoi21_1`` AOI21x1    140.83, 215.06   17.3 um
``spare_c29_xor2_1``  XOR2x1     140.72, 215.32   22.3 um
``spare_c29_invx2_1`` INVx2      141.80, 215.32   9.9 um
``spare_c34_invx4_1`` INVx4      142.29, 254.47   20.3 um
``spare_c23_nor2_3``  NOR2x1     99.95, 176.18    12.5 um
===================== ========== ================ ==========

The register takes the leaf clock net ``clknet_leaf_344_core_clk`` of the
nearest FFT port register. The port buffer in front of
``eng_fft_context[108]`` moved from its tie net to the patch. Sixteen nets
were routed again (the six new ones, the four spare tie nets, the leaf clock
net, the old tie net and four anchor nets) with no router violation. The
stage's guard compared all 728,902 cells with the release and found 18 pin
connections changed and nothing else. No timing repair was needed. The
router's timer read, in ps:

=================== ======= =========
Scene               Release After ECO
=================== ======= =========
Setup, SS ``func``  45.8    38.9
Hold, FF            12.3    12.3
Patch port, setup   untimed 491.5
Patch port, hold    untimed 38.0
New register, setup         246.3
New register, hold          101.1
=================== ======= =========

``make metal-eco-equiv`` proved the ECO's netlist equal to the changed RTL
(exit 0).

Sign-off of the variant
-----------------------

``signoff run signoff/narthex_seq_eco.toml --record`` on 6 threads, with
``[frozen]`` against the released DEF:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 89 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed, 163 s
   PASS  design       14 of 14 items passed, 171 s
   PASS  crossings    10 of 10 items passed, 243 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  coverage     3 of 3 items passed, 364 s
   PASS  frozen       6 of 6 items passed, 457 s
   PASS  grid         7 of 7 items passed, 510 s
   PASS  placement    4 of 4 items passed, 637 s
   PASS  lvs          7 of 7 items passed, 640 s
   PASS  parasitics   3 of 3 items passed, 981 s
   PASS  electrical   13 of 13 items passed, 982 s
   PASS  slack        36 of 36 items passed, 986 s
   PASS  corners      11 of 11 items passed, 986 s
   PASS  macros       15 of 15 items passed, 1079 s
   PASS  power        4 of 4 items passed, 1148 s
   PASS  rtl          7 of 7 items passed, 1226 s
   PASS  gatesim      24 of 24 items passed, 1505 s
   PASS  routing      5 of 5 items passed, 1965 s
   PASS  exceptions   3 of 3 items passed, 2158 s
   PASS  clocks       16 of 16 items passed, 2159 s
   PASS  constrained  19 of 19 items passed, 2159 s
   PASS  sdc          21 of 21 items passed, 2161 s
   PASS  ir           2 of 2 items passed, 2285 s
   PASS  drc          3 of 3 items passed, 2399 s
   PASS  mutants      2 of 2 items passed, 2461 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS narthex_seq-rehearsal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found 0 changes in each of base layers, placement, ports, pins, pin
order and outline, and counted 0 cells added, removed, resized or moved and
16 nets routed again. ``equiv`` proved all 876 outputs and 11,488 registers
equal to the resynthesized changed RTL. The record step wrote the variant's
first rows into ``runs/signoff.csv``, so ``record`` had nothing to compare.

================== =========== =========
Figure (sign-off)  Release     ECO
================== =========== =========
Setup, SS ``func`` +54.0 ps    +34.3 ps
Hold, FF           +9.95 ps    +9.89 ps
Core skew          61.2 ps     61.3 ps
Placed cells       79,542      79,542
================== =========== =========

Setup fell by 19.7 ps at sign-off, where the router's timer had read 6.9 ps.
The worst path now starts at ``g_class[0].u_port.queue_count[1]``, one of the
anchors, and ends at ``u_regs.counter[77]``: the patch's extra load sits on a
path that was already among the slowest. The stage chooses its anchors
without regard to their timing, which is listed as a weakness.

The stop
--------

``make metal-eco ECO=no_spare`` on the same build takes a 16-bit count of FFT
transfers in bits 127 to 112. It derives 16 new registers and 65 gates, which
map onto 87 spare cells, and stops before any change to the database:

.. code-block:: text

   ECO STOP: no free INV spare within 30.0 um of (145.3, 233.3) um for patch cell _081_ (INVx2_ASAP7_75t_L), the nearest free one 38.7 um away. The patch needs 22 INV cells; 6 of the 120 such spares lie within reach of this one.
   ECO STOP:   SDFH     needs  16, spares within reach   4
   ECO STOP:   INV      needs  22, spares within reach   9
   Error: eco_metal.tcl, 338 no database written: the spares cannot take the patch

Not run: the cell census on the variant, which fails by design on a layout
whose spares are used, and the hand-off views of the variant.
