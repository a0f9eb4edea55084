Run 17: the clock tree's skew rise, and the router's timing against sign-off
============================================================================

Release 1.1 (run 14) measured 61.4 ps of core skew and 290.5 ps of insertion at
SS, against 41.8 and 273.6 ps in release 1.0 (run 12). We compared the two
trees sink by sink and found that the tree builder was kept out of the
scoreboard's placement region in both releases, and that the trunk buffer
landed on a different side of it in each. The fix lifts the regions while the
tree is built. Five layout trials (17a to 17e) ran on commit ee5b0b6 with the
changes below in the working tree, each from the floorplan (or the tree) to
the final stage on 8 threads, about 4 to 5 minutes each. Their end state is
commit 93de2e3.

How the trees were compared
---------------------------

``make clock-paths`` (``scripts/clock_paths.tcl``) writes every sink's clock
path back to the port from the final DEF and the hand-off SPEF at SS, and
``scripts/clock_tree_summary.py`` sets builds side by side. The 1.0 and 1.1
columns come from the hand-off views of their release builds (runs 13 and 15),
the last from trial 17e:

.. code-block:: text

   core_clk at SS                            1.0                 1.1                 17e
   skew, midway (ps)                         41.8                61.3                33.5
   latest late arrival (ps)                  273.6               290.5               251.4
   stages to a sink                          6: 7534, 7: 3876    6: 10306, 7: 1104   6: 7534, 7: 3876
   buffers and gates                         726                 719                 712
   clock wire (um)                           19198               18854               16466
   level 2: buffers, output (ps), wire (um)
     1.0: 1, 65.6 to 65.6, 148 at most, at (93.1, 195.1)
     1.1: 1, 76.8 to 76.8, 213 at most, at (99.9, 117.3)
     17e: 1, 59.4 to 59.4, 94 at most, at (86.8, 153.2)
   level 4: buffers, output (ps), wire (um)
     1.0: 9, 132.1 to 156.7, 186 at most
     1.1: 13, 154.9 to 185.4, 147 at most
     17e: 9, 122.5 to 134.1, 195 at most
   leaves over 15 um from their sinks        82                  81                  0
   leaves over 25 um from their sinks        49                  51                  0
   latest sink
     1.0: u_scoreboard.ready_slot\[1\]$_DFF_P_ (255.0 ps)
     1.1: u_scoreboard.slot_word\[1556\]$_SDFFE_PP0P_ (270.6 ps)
     17e: g_ring\[3\].u_ring.u_macro (235.2 ps)

The scoreboard's region runs from x = 53.6 to 103.0 um and y = 118.4 to
194.8 um in 1.1, and the core's centre (78.3, 156.6) lies inside it. Only
scoreboard cells may be placed there, and the tree builder's buffers belong
to no region, so it legalized every buffer that it meant for that area to
the region's edge. Of the clock buffers within the region's x range, 141 (1.0)
and 147 (1.1) sat within 1.2 um of its north or south edge, and none inside.
The trunk buffer (level 2), aimed at the centre, landed on the north edge
at (93.1, 195.1) in 1.0 and on the south edge at (99.9, 117.3) in 1.1, which
the spare clusters and the inset core tipped. From the south edge the nets to
the north half were longer (213 um against 148), and by level 4 the 1.1 tree
ran 20 to 30 ps later than 1.0's. The scoreboard's leaf buffers sat 25 to
40 um from their registers in both releases, and the latest sinks of both
hung on them: ``clkbuf_leaf_420_core_clk`` of 1.1 drove 18 registers at
y = 150 um from (97.5, 117.6), fed from (92.7, 195.1) on the opposite edge.

The tree builder's own report shows the same on the placed database:

.. code-block:: text

   1.1:  [INFO CTS-0901]  Latency 225.9 - 283.1 ps, skew 57.2 ps, largest slew at a register 66.4 ps, wire 17719 um
   17e:  [INFO CTS-0901]  Latency 214.9 - 230.2 ps, skew 15.4 ps, largest slew at a register 37.4 ps, wire 15476 um

Fixes
-----

``flow/cts.tcl`` takes the regions off before ``clock_tree_synthesis`` and
puts them back with their members after it. ``join_regions``
(``flow/common.tcl``) then adds every cell of no region whose centre lies
inside a region to that region before each legalization, from detailed
placement on, so that tree, repair and hold buffers stay where they were put:
195 clock buffers joined after the tree and 2,321 repair buffers in detailed
placement. After the tree, 129 clock buffers lie inside the scoreboard's
region and 6 on its edges.

The SRAM clock buffers were placed 1.5 um from the macro's pin, inside its
2 um halo, and legalization moved four of them 20 to 40 um round the
scoreboard (``max displacement 38.6 u`` after the buffers went in). They now
stand 2.8 um from the pin (``sram_buffer_offset``), and the largest move is
0.8 um.

Two further trials for the ring memories of the north band were rejected.
Their pins lie at y = 310.4 um, 70 to 100 um from any leaf buffer, so they
arrive 29 to 39 ps after their aim (10 ps ahead of the mean register arrival)
in the tree's estimate and are the latest sinks:

======= ================================================= ================ =========================================
Trial   SRAM feed                                         Skew, insertion  Result
======= ================================================= ================ =========================================
17a     nearest leaf's input net, buffer in the halo      31.3, 246.5      four buffers moved 20 to 40 um
17b     also the net one level up, buffer at the pin      48.8, 249.1      100 um wires on nets that clock
                                                                           thousands of registers: descriptors
                                                                           and LLR station 2 spread 22 ps
17c     net one level up, buffer beside the leaf's        (tree only)      slew 157.6 ps on the long wire, ring
        driver                                                             memories still 29 to 43 ps late
17d     nearest leaf's input net, buffer clear of halo    31.4, 246.4      kept
======= ================================================= ================ =========================================

Skew and insertion are the route stage's clock report at SS, in ps. The ring
memories stay the latest sinks (``g_ring[3]`` at 246.4 ps late arrival), and
the skew stands at three quarters of 1.0's.

The router's timing against sign-off
------------------------------------

On trial 17d sign-off's timing (``--only slack,clocks``) read setup +53.03 ps
at SS and hold +11.6 ps at FF, where the router's timing ECO had read 45.8 and
12.1 ps. In release 1.1 the hold end ``cq_ready`` to ``u_queue.level[0]`` read
+18.97 ps in the router and +9.95 ps at sign-off. We dumped the router's hold
slack at FF for every endpoint that sign-off reads under 40 ps on the 1.1
layout (19,709 in ``func``, 19,472 in ``shift``) and compared them one by one
(router minus sign-off, ps):

=================================================== ======= ======== ===== =====
Router set-up                                       at      max gap  p99   mean
                                                    cq_ready
=================================================== ======= ======== ===== =====
as the flow ran                                     18.97   10.21    7.61  0.76
constraints read after its own extraction           11.71   8.89     4.58  0.65
sign-off's SPEF, constraints read after it          10.08   0.80     0.11  -0.04
the same, FF corner alone                           9.89    0.80     0.06  -0.04
sign-off's Liberty copies as well                   9.89    0.80     0.06  -0.04
=================================================== ======= ======== ===== =====

Two causes, about equal:

#. The port budgets count from a register near the mean clock arrival, which
   the constraints pick when they are read. The timing ECO read them before
   any parasitics, so its reference register sat about 8 ps from the mean on
   extracted wires, and every core input read about 8 ps kinder (4.5 ps at
   ``cq_ready``).
#. The router's own extractor gives signal nets about 14% and clock nets 18%
   more capacitance than the hand-off extraction, which sign-off's SPEF
   equals. At ``cq_ready`` that put the capture clock 4.4 ps early.

Via resistance, the Liberty copies and timing both corners in one session
changed the figures by under 0.3 ps. The timing ECO and the final stage now
write a DEF, extract it with ``flow/handoff_extract.tcl`` and read both modes
again on that SPEF (``extract_and_read`` in ``flow/modes.tcl``). The largest
remaining gap, 0.80 ps, sets the hold margin of the timing ECO at 11 ps
(``eco_hold_margin``), so that sign-off keeps 10 ps. Setup read within 0.3 ps,
and the ECO repairs it to 55 ps (``eco_setup_margin``), the +54.0 ps of
release 1.1 rounded up.

Before and after
----------------

=============================== ========== ========== =============== ==============
Figure                          1.1        17d        17e (router)    17e (sign-off)
=============================== ========== ========== =============== ==============
Core skew, SS (ps)              61.4       31.4       31.4
Core insertion, SS (ps)         290.5      246.4      246.4
Setup, SS ``func`` (ps)         54.0 (s)   53.03 (s)  55.3            55.21
Hold, FF (ps)                   9.95 (s)   11.6 (s)   11.0            10.93
Hold buffers (um2)              441.8      368.1      378.8
=============================== ========== ========== =============== ==============

Skew and insertion of 17d and 17e are the route stage's clock report; the
release's figures from its own clock report are in run 19. The timing ECO of
17e repaired 65 hold ends and three setup ends and routed 4,269 nets again,
with no router violation left. The trials ran
sign-off's ``slack`` and ``clocks`` checks only (both passed), not a whole
sign-off.
