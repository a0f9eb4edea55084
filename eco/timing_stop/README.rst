A change that timing cannot take
================================

This patch loops the LDPC completion valid (``cpl_ldpc_valid``) back to the
engine in the reserved bit 108 of the LDPC context, as a bring-up aid for the
engine. It is never applied. It shows that the ECO stage stops before it
writes a database when the change would take the block's timing below its
floor.

The change derives to one changed port bit and no gate: the output reads the
input's kept net directly. The input budget and the output budget together
leave nothing of the period for the wire across the east edge, 590 and 470 ps
of 1,176 ps at 850 MHz and 528 and 421 ps of 1,052 ps at 950 MHz, so the new
path misses setup by far at both corners. A buffer cannot mend a path that
long, so the stage makes no repair and stops (release 1.2, run 20)::

   1 endpoints changed, 0 new registers, 0 gates, 1 anchors, 0 endpoints removed
   ECO STOP: worst setup slack of scene ss would fall from 55.3 to -165.8 ps, below the floor of 10 ps, on the path from cpl_ldpc_valid to eng_ldpc_context[108] (build/eco/timing_stop/layout/stop_setup_ss.rpt).
   ECO STOP: worst setup slack of scene ff would fall from 264.5 to -54.9 ps, below the floor of 10 ps, on the path from cpl_ldpc_valid to eng_ldpc_context[108] (build/eco/timing_stop/layout/stop_setup_ff.rpt).
   no database written: the patch takes timing below its floor

The stage now times the 950 MHz constraints. On the same layout it stops on
the same path, which then misses by 178.2 ps at SS::

   ECO STOP: worst setup slack of scene ss would fall from -65.0 to -178.2 ps, below the floor of 10 ps, on the path from cpl_ldpc_valid to eng_ldpc_context[108] (.../layout/stop_setup_ss.rpt).
   ECO STOP: worst setup slack of scene ff would fall from 202.5 to -67.6 ps, below the floor of 10 ps, on the path from cpl_ldpc_valid to eng_ldpc_context[108] (.../layout/stop_setup_ff.rpt).

The new path's slack comes from the two port budgets and the wire across the
edge, not from the rest of the layout, so a layout that meets the 950 MHz
constraints stops on it as well.

The stage wrote no ``final/`` folder. The change would need a register on the
loop-back, which costs the engine a cycle, so it belongs in the RTL of a later
release.
