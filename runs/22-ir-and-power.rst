Run 22: the static drop from release 1.1 to 1.2, and the power of release 1.2
=============================================================================

Release 1.2 (run 19) read a static drop of 0.49% against 0.69% in release 1.1
(run 15), with the same grid scripts and the same macro power for the IR
analysis. Nothing was built or signed off for this record. We read the
sign-off outputs of ``narthex_seq`` from both runs (``ir/``, ``power/``,
``activity/`` and ``report.json``) and set them side by side with
``scripts/ir_compare.py``, which takes the two ``ir`` folders and reads the
cell of each instance from ``power/instances.tsv`` next to them:

.. code-block:: text

   python3 scripts/ir_compare.py --labels 1.1,1.2 RUN15/signoff/narthex_seq/ir RUN19/signoff/narthex_seq/ir

``RUN15``, ``RUN19`` and ``RUN24`` stand for the build folders of those runs. The
script stops on a missing file or an unparsed line and names it. It was seen
to do so on a copy of run 19's folder with the voltage file removed, with a
short line in it, and with a log line renamed.

How sign-off sets up the analysis
---------------------------------

The script that sign-off writes for each net (``ir/VDD.tcl``, ``ir/VSS.tcl``)
loads every instance with its power from the power check, which is
``power/instances.tsv`` with the ``macro_mw`` of the limits (3.0, 1.5 and
1.0 mW) added to each SRAM. It sets the kit's layer resistances, holds the
supply at 0.7 V and feeds the net at its block pins on their highest layer.
Our grid puts the pins on M6, so all 58 M6 straps of a net are sources and
the figure is the drop from M6 down to the cell pins. The M5 and M6 straps
form a 5.4 um mesh, so the worst node is set by the current drawn within a
few microns of it. Apart from the instance power list the scripts of the two
runs are equal: the supply, the resistances and the 174 source boxes of each
net. The activity in both runs comes from the testbench's ``workload`` run on
the final netlist, and its log is the same line for line (313,533 core
cycles, 312,252 jobs).

What moved
----------

The currents of the block as a whole barely moved, so the change is local:

.. code-block:: text

   Supply current by kind (mA, from the instance power of the IR script)
     kind                  1.1        1.2
     clock tree          7.531      7.282
     macro             124.058    124.058
     register           17.546     17.481
     all               162.855    162.477

The worst node moved from the south edge of the scoreboard's placement region
to the north edge of the die. The four hottest spots of each net in 1.1 all
lie in the rows along that region's south and north edges (y = 118.4 and
194.8 um), and each sits among clock buffers:

.. code-block:: text

   Hot spots, at least 10 um apart (drop in mV, node, x, y)
     VDD 1.1
         4.63  rebuffer433  (81.24, 117.99)
         4.59  clkbuf_5_14__f_core_clk  (65.88, 195.21)
         4.45  clkbuf_5_25__f_core_clk  (92.72, 195.21)
         4.29  clkbuf_leaf_160_core_clk  (70.17, 117.99)
     VDD 1.2
         3.40  input8811  (58.13, 312.39)
         2.82  input8687  (98.31, 310.23)
         2.66  sram_clkbuf13194  (98.12, 85.59)
         2.50  clkbuf_5_14__f_core_clk  (141.16, 113.67)

Run 17 found the cause of that pile-up. The tree builder's buffers and the
repair buffers belong to no region, so legalization pushed every one that was
meant for the scoreboard's area to the region's edge. Counted by their supply
pins, 132 clock-tree buffers drawing 1.59 mA stood within 1.2 um of the two
edges in 1.1, and none inside the region. In 1.2 the tree is built with the
regions lifted and ``join_regions`` keeps later buffers where they were put
(commit 93de2e3), so 9 buffers drawing 0.09 mA remain on the edges and 138
stand inside. At the old worst node the load fell to a quarter:

.. code-block:: text

   VDD worst node of 1.1: 4.63 mV at (81.24, 117.99), pin of rebuffer433
                                       1.1        1.2
     worst drop within 1 um        4.63 mV    0.46 mV
     load within 3 um (mA)           0.194      0.052
       clock tree                    0.139      0.009   instances 12, 1
       other buffer                  0.023      0.011   instances 51, 19
       register                      0.030      0.028   instances 18, 17
       through M2-M3 vias            0.267      0.056

The registers round the node draw the same current in both releases. Within
3 um the clock buffers went from 12 to 1 and the other buffers from 51 to 19
(30 and 12 of them ``rebuffer`` cells of the timing repair). In 1.1, 11 of
those clock buffers (``BUFx4`` and ``BUFx8``, 0.009 to 0.018 mA each) stood
side by side in the one row at y = 117.99 um, from x = 79.5 to 84.0 um.

The node that is worst in 1.2 did not change. It is a group of 36 input
buffers of ``llr_in_data`` at the north edge, just east of the halo of ring
memory ``g_ring[1]`` (the macro ends at x = 55.87 um and its halo at
57.87 um), together with that memory's clock buffer ``sram_clkbuf13189`` and
the hold buffers of the LLR inputs. The M5 strap at x = 56.89 um runs inside
the halo and its M6 vias carry no current, so these cells are fed from the
east only, through the M1 and M2 rails from the stack at x = 62.24 um. In 1.1
the same place read 3.43 mV, under the 4.63 mV of the clock-buffer rows. The
second hot spot of 1.2 is the same arrangement at the west halo of
``g_ring[2]`` (``llr_in_data[191]``).

=========================================== ============== ==============
Figure                                      1.1 (run 15)   1.2 (run 19)
=========================================== ============== ==============
Static drop, VDD (mV, % of 0.7 V)           4.63, 0.66%    3.40, 0.49%
Static drop, VSS (mV, % of 0.7 V)           4.83, 0.69%    2.59, 0.37%
Worst VDD node (um)                         (81.2, 118.0)  (58.1, 312.4)
Supply current of the block (mA)            162.86         162.48
Clock-tree current (mA)                     7.53           7.28
Clock buffers on the region's edges (mA)    132 (1.59)     9 (0.09)
Load within 3 um of the 1.1 worst node (mA) 0.194          0.052
VDD drop at the 1.1 worst node (mV)         4.63           0.46
VSS drop at the 1.1 worst node (mV)         4.83           0.74
Load within 3 um of the 1.2 worst node (mA) 0.113          0.113
VDD drop at the 1.2 worst node (mV)         3.43           3.40
Total power (mW)                            114.00         113.73
Clock power (mW)                            5.26           5.08
=========================================== ============== ==============

The region's edges are the bands within 1.2 um of the scoreboard region's
north and south edges.

The drop fell because run 17's clock tree fix spread out the rows of clock
and repair buffers that 1.1 had stacked on the scoreboard region's edges. The
grid, the macro power, the activity and the block's total current were the
same. The 0.49% of 1.2 is the floor that 1.1 already had at the north edge.

What stays open
---------------

We did not run the solver with one cause swapped at a time (1.1's placement
with 1.2's power, for instance), so the attribution rests on the loads and via
currents round each node, not on a controlled rerun. The analysis holds every
M6 strap at the supply, so the figure leaves out any drop in the chip's grid
above our M6 pins. Current density is not judged by sign-off. The largest
segment current, 0.749 mA (VDD) and 0.697 mA (VSS) at M5-to-M6 vias, is the
same in both runs and was not checked against a rule.

Power of release 1.2
--------------------

The figures come from ``report.json`` of run 19 (``narthex_seq`` at 850 MHz).
The power check times the final netlist with its extracted parasitics at
the typical corner, with the activity of the ``workload`` run on that netlist
(368.7 us, 313,533 core cycles at 1.176 ns, every one of 323,554 pins
annotated). Internal, switching and leakage power add up to 75.73 mW, the
Liberty power of the cells and of the SRAM models. The total and the macro
figure also carry the 38.0 mW that sign-off adds for the IR analysis
(8 x 3.0, 4 x 1.5 and 8 x 1.0 mW), so the macro figure is 48.84 mW of the
models plus 38.0 mW, and clock, sequential, combinational and macro power add
up to the total. The SRAM models are typical only, so the macro and total
figures are estimates. At 950 MHz the added macro power is 42.56 mW.

============================== ============ ============= =============
Figure                         1.2 (run 19) 1.3, 850 MHz  1.3, 950 MHz
============================== ============ ============= =============
Total power (mW)               113.73       113.79        126.94
Internal (mW)                  60.94        61.02         68.21
Switching (mW)                 12.10        12.01         13.42
Leakage (mW)                   2.70         2.76          2.76
Clock (mW)                     5.08         5.12          5.73
Sequential (mW)                12.24        12.24         13.66
Combinational (mW)             9.58         9.58          10.70
Macro (mW)                     86.84        86.85         96.86
of which added for IR (mW)     38.0         38.0          42.56
Activity                       ``workload`` ``workload``  ``workload``
Workload (us)                  368.7        368.7         329.9
Static IR drop                 0.49%        0.52%         0.58%
Cell area (um2)                10,017.9     10,013.1      10,013.1
Placed cells                   78,819       79,716        79,716
SLVT share                     4.65%        13.02%        13.02%
============================== ============ ============= =============

The SLVT share is that of ``scripts/vt_share.tcl`` on the same layout in
run 19 (3,668 of 78,819 cells) and run 24 (10,379 of 79,716 cells).

Release 1.3
-----------

The two 1.3 columns above come from the release's sign-off runs (run 24):
``narthex_seq`` at 850 MHz and ``narthex_seq_950`` at 950 MHz, on the one
layout closed at 950 MHz. At 950 MHz the workload runs at 1,052 ps
(329.9 us for the same 313,533 core cycles), and the IR analysis adds
3.36, 1.68 and 1.12 mW to each SRAM (42.56 mW in all).

**The faster grade, on the 850 MHz part.** At 850 MHz the 1.3 layout draws
113.79 mW against 113.73 mW for 1.2. The SLVT share rose from 4.65% to
13.02% of the cells, but leakage rose only from 2.70 to 2.76 mW: the power
check reads leakage at the typical corner, where it is a small part of the
total; at SS the difference between the two layouts would be larger. We did
not measure leakage at SS. Cell area is 10,013.1 um2 against 10,017.9 um2
as sign-off counts it. Internal and switching power, clock and register
power moved by under 1%.

**950 MHz against 850 MHz.** The same layout at 1,052 ps draws
126.94 mW. Internal, switching, clock, sequential and combinational power
rise by 11.6 to 11.8%, close to the ratio of the two clocks (1,176/1,052 =
1.118), since the workload does the same work in fewer nanoseconds, and the
macros' own power by 11.2%;
leakage stays at 2.76 mW; and the IR analysis's macro power rises from 38.0
to 42.56 mW.

**Static drop.** The 850 MHz figure is 0.52% (VDD, 3.65 mV; VSS 0.47%), against 0.49% on 1.2; at
950 MHz it is 0.58% (VDD, 4.08 mV; VSS 0.52%). ``scripts/ir_compare.py`` on the two ``ir``
folders of run 24:

.. code-block:: text

   python3 scripts/ir_compare.py --labels 850,950 RUN24/signoff/narthex_seq/ir RUN24/signoff/narthex_seq_950/ir

   Analysis logs
     VDD worst_drop_v          0.00365      0.00408
     VDD drop_pct                 0.52         0.58
     VSS worst_drop_v          0.00328      0.00366
     VSS drop_pct                 0.47         0.52

   Supply current by kind (mA, from the instance power of the IR script)
     kind                  850        950
     clock tree          7.329      8.188
     hold buffer         0.799      0.892
     logic               3.135      3.492
     macro             124.068    138.370
     other buffer        8.585      9.587
     port buffer         1.164      1.299
     register           17.479     19.520
     all               162.559    181.348

   Hot spots, at least 10 um apart (drop in mV, node, x, y)
     VDD 850
         3.65  input8723  (58.13, 312.39)
         2.97  sram_clkbuf13720  (58.97, 85.59)
         2.76  sram_clkbuf13717  (98.12, 310.23)
         2.71  clkbuf_leaf_2_core_clk  (97.96, 78.03)
     VDD 950
         4.08  input8723  (58.13, 312.39)
         3.31  sram_clkbuf13720  (58.97, 85.59)
         3.09  sram_clkbuf13717  (98.12, 310.23)
         3.03  clkbuf_leaf_2_core_clk  (97.96, 78.03)
     VSS 850
         3.28  clkbuf_leaf_0_core_clk  (102.22, 178.20)
         2.98  input8723  (58.13, 312.12)
     VSS 950
         3.67  clkbuf_leaf_0_core_clk  (102.22, 178.20)
         3.33  input8723  (58.13, 312.12)

The worst VDD node is the one of 1.2: the ``llr_in_data`` input buffers at
the north edge, east of the halo of ring memory ``g_ring[1]``, fed from the
east only (above). On 1.3 it has 37 port buffers, 59 hold buffers and the
memory's clock buffer within 3 um, drawing 0.119 mA at 850 MHz against
0.113 mA on 1.2, and it reads 3.65 mV against 3.40 mV. The block's supply
current is the same as 1.2's (162.56 mA against 162.48 mA at 850 MHz). The
worst VSS node moved to a pile of three clock buffers at the scoreboard
region's east edge (``clkbuf_leaf_0_core_clk``, ``sram_clkbuf13706`` and
``clkbuf_leaf_465_core_clk`` within 2 um of (102.2, 178.2) um, 0.062 mA
together, beside the scoreboard's ``slot_word`` registers), which reads
3.28 mV against 2.59 mV for 1.2's worst VSS node. So the 1.3 figure at
850 MHz is still set by where buffers pile up near a strap that carries
little, not by the block's total current. At 950 MHz every cell's current
grows by the clock ratio and the macros' by 12%, and the drop at each node
grows with them: the block draws 181.35 mA against 162.56 mA (11.6% more), every kind of cell and the macros alike, and the worst nodes stay where they are, VDD at 4.08 mV and VSS at 3.67 mV, both 11 to 12% above their 850 MHz figures.

We did not run 1.2's ``ir`` folders again for this record (they were not
kept), so the comparison with 1.2 rests on run 22's figures above.
