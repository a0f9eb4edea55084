Run 10: the inverter behind every register
==========================================

Almost every register of the first netlists drove an inverter from its QN
output (13,242 ``INVx1`` against 11,117 ``DFFHQNx1`` in run 08). The kit's
flops and scan flops have only QN, so a register that keeps its polarity, as
the equivalence check and the sign-off RTL check need, gives its true value
through an inverter unless the gates it drives can take QN directly.

The cause was our list of barred cells, not the polarity rule. The platform
bars every xp-size cell, and the AOI and OAI gates of the shapes that read a
register most (AOI32, OAI32, AOI33, OAI31) exist only in xp sizes. The hold
multiplexer of an enabled register (``AO32x1``, 10,742 in run 08) therefore
had no inverting twin, and the remaining x1 AOI and OAI gates cost more than
an AO or OA gate plus one shared inverter. With the polarity rule dropped, as a
diagnostic only, synthesis still kept 9,434 inverters on QN nets against
9,332, which shows that the rule was not what cost them. Synthesis now allows
the AOI and OAI gates in their xp sizes. The layout flow keeps barring them for
its own repairs.

Before and after, on the RTL of commit 5137fd8 at 4 threads, to routing:

========================== ============ ============
Figure                     Before       After
========================== ============ ============
Cells after synthesis      64,788       62,056
``INVx1``                  13,242       8,741
Inverters on QN nets       9,332        5,590
Cell area after synthesis  8,549 um2    7,660 um2
Starting utilization       52.0%        50.2%
Routed cell area           10,436 um2   9,596 um2
WNS at route (r)           +24.3 ps     +41.7 ps
Hold at FF at route (r)    +7.3 ps      0.0 ps
Hold buffers               285 um2      301 um2
SLVT share                 4.9%         6.5%
Router violations          0            0
Equivalence                pass         pass
========================== ============ ============

On the RTL with two allocation lanes (commit 491ab54) at 8 threads, synthesis
alone gives 65,965 cells with 13,862 ``INVx1`` and 8,800 um2 of cells before
the change, and 64,035 cells with 10,248 ``INVx1`` and 7,866 um2 after it.
Both netlists keep the same 11,153 register names, and the scan swap takes the
same flops.

The lower hold figure at route comes from an SRAM address path, which the ECO
stage repairs. The ECO and final stages, DRC and LVS of this change were judged
in the whole sign-off of the two-lane RTL (run 11), not here.
