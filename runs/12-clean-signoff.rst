Run 12: whole sign-off from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 136f34f
with an empty build folder, on 8 threads. It rebuilt everything from synthesis
to GDS and the hand-off views, ran the sign-off command and then every project
script. The netlist is that of run 11, and the layout differs only by the ECO's
hold margin, raised from 10 to 12 ps after run 11. The final DEF is identical
to that of an earlier build of the same commit in another folder.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 53 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 87 s
   PASS  bench        16 of 16 items passed, 99 s
   PASS  crossings    10 of 10 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 447 s
   PASS  grid         7 of 7 items passed, 463 s
   PASS  placement    4 of 4 items passed, 472 s
   PASS  electrical   13 of 13 items passed, 728 s
   PASS  parasitics   3 of 3 items passed, 730 s
   PASS  slack        36 of 36 items passed, 733 s
   PASS  corners      11 of 11 items passed, 733 s
   PASS  power        4 of 4 items passed, 831 s
   PASS  macros       15 of 15 items passed, 1037 s
   PASS  gatesim      24 of 24 items passed, 1060 s
   PASS  rtl          7 of 7 items passed, 1114 s
   PASS  drc          3 of 3 items passed, 1621 s
   PASS  mutants      2 of 2 items passed, 1745 s
   PASS  ir           2 of 2 items passed, 1810 s
   PASS  routing      5 of 5 items passed, 1875 s
   PASS  exceptions   3 of 3 items passed, 1884 s
   PASS  clocks       16 of 16 items passed, 1884 s
   PASS  constrained  19 of 19 items passed, 1885 s
   PASS  sdc          21 of 21 items passed, 1886 s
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
Clock report                core insertion 198.2 to 273.6 ps at SS (cap 350),
                            skew 41.8 ps at SS and 42.7 ps at FF (limit 80)
Hold-buffer area            379.2 um2, 3.84% of 9,864.4 um2 (limit 10%)
SLVT share                  3.67% of 77,990 cells (limit 25%)
Four-state reset check      no unknown control output in 628 core cycles
Scan shift simulation       16 chains, 11,483 flops, no mismatch
Hand-off read-back          10 sessions passed
Cell census                 77,717 logic cells, 273 ties, 7,024 taps and end
                            caps, 662,602 fill cells
=========================== ================================================

The clock report's excerpt (ps, SS then FF, 5% derate, macro pins estimates):

.. code-block:: text

                                                    SS                             FF
   group                       clock      sinks     min   mean    max   spread     min   mean    max   spread
   all sinks                   core_clk   11410   198.2  228.2  273.6     41.8   128.3  151.4  192.5     42.7
   all sinks                   ring_clk      97    90.8  100.0  110.1      2.3    55.6   61.1   67.5      2.7
   descriptors                 core_clk     260   202.3  221.9  250.3     15.8   132.0  145.4  166.5     14.4
   completion queue            core_clk     193   207.8  231.6  254.0     12.5   140.9  159.6  176.2     13.3
   engine ports                core_clk    1305   200.3  230.7  259.7     25.9   129.7  151.3  175.0     24.4
   engine completions          core_clk     262   208.5  230.4  250.7      8.4   140.9  154.8  167.9      5.6
   register ring               ring_clk      89    90.8  100.1  110.1      2.2    55.6   61.2   67.5      2.7
   timebase                    core_clk      24   207.4  223.5  239.8      0.8   135.7  146.0  156.2      0.7
   resets                      core_clk       1   212.4  229.1  245.8      0.0   143.1  153.7  164.3      0.0
   resets                      ring_clk       1    93.7  101.2  108.7      0.0    57.6   61.9   66.2      0.0
   scan                        core_clk      30   204.4  226.0  256.6     19.3   132.6  151.2  179.0     25.2
   scan                        ring_clk       2    91.3  100.8  109.7      0.6    56.8   61.9   67.1      0.1
   LLR station 1               core_clk     257   201.5  221.3  242.0     10.0   132.5  145.3  158.2      6.3
   LLR station 2               core_clk     257   210.9  236.6  261.8     16.5   142.1  162.0  182.6     18.0
   LLR station 3               core_clk     257   203.3  225.8  246.8     11.0   138.4  153.8  167.9      8.6
   context memories            core_clk       8   212.0  234.5  258.2     15.1   135.2  155.2  172.8     17.6
   successor lists             core_clk       2   210.0  234.8  260.8     20.0   132.5  151.4  171.3     19.6
   completion queue memories   core_clk       2   223.4  239.9  256.4      0.0   143.3  156.2  169.1      5.7
   ring memories               core_clk       8   211.2  232.5  254.2     12.4   140.7  155.1  168.6      8.2

Against run 11 the ECO added 221 hold buffers (13 um2). Hold at FF rose from
+9.7 to +11.0 ps and setup at SS from +36.6 to +36.8 ps. Against run 08, the
last sign-off of the one-lane RTL, setup is 3.1 ps and hold 0.9 ps better.
``signoff run --release`` then ran on the same build and ended ``SIGNOFF PASS
narthex_seq: 29 passed``, with the record check within its bounds.
Continuous integration passed in a second fresh clone with an empty HOME in
7 min 55 s: 7 steps, 0 failed.
