Run 28: release 1.4, the recovered layout signed off at 850 and 950 MHz
=======================================================================

``make signoff SIGNOFF_FLAGS="--record --release"`` ran in a fresh clone of
commit 0542cff with an empty build folder on 8 threads. It rebuilt everything
from synthesis at the 950 MHz constraints, with the leakage recovery after
the timing ECO, wrote the hand-off views and ran the project scripts, but
both sign-off runs stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record and the release bars cannot share a run. The sign-offs were then
run by hand on that build, one name at a time, first as ``make signoff``
runs them with ``--record`` and then with ``--release``. The final DEF has
the sha256 of ``eco/release.sha256`` (``2270090a...``), which the main
build's flow gave too, so the layout repeats from committed files.

.. code-block:: text

   signoff run signoff/narthex_seq.toml -D flow=build/flow --out build/signoff/narthex_seq -j 8 --record
   SIGNOFF PASS narthex_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/narthex_seq_950.toml -D flow=build/flow --out build/signoff/narthex_seq_950 -j 8 --record
   SIGNOFF PASS narthex_seq_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 850 MHz run took 58 minutes beside another sign-off. Its figures:
setup +90.79 ps at SS (``cpl_mimo_valid`` to ``u_queue.cpl_room[3]``, as in
release 1.3), hold +11.10 ps at FF against 1.3's +11.20 ps (a scan link in
the scoreboard), port registers within 13.3 ps of the mean arrival, IR drop
0.52% (3.65 mV, VDD), power 113.57 mW against 113.79 mW with 2.71 mW of
leakage at the typical corner against 2.76 mW, coverage 99.74% of lines and
branches, mutants 27 of 30 and 20 of 20, DRC, LVS and routing clean. At
950 MHz: setup +28.79 ps (the same path, release 1.3's figure), hold
+11.10 ps, IR drop 0.58% (4.08 mV), power 126.71 mW against 126.94 mW, the
same 2.71 mW of leakage. Both records were written to ``runs/signoff.csv``.

The release runs then passed for both names on the same build, each beside
one other sign-off:

.. code-block:: text

   signoff run signoff/narthex_seq.toml -D flow=build/flow --out build/signoff/narthex_seq.release -j 8 --release
   SIGNOFF PASS narthex_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/narthex_seq_950.toml -D flow=build/flow --out build/signoff/narthex_seq_950.release -j 8 --release
   SIGNOFF PASS narthex_seq_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` holds only the project's own row ``leakage_goal``, which
no sign-off check reads, so the release bars had nothing open.

Project scripts
---------------

The project scripts of that ``make signoff`` ran at 0542cff. Three failed on
the recovered layout, each for a fault of the script that later commits
mend; none of them changes what synthesis, the layout or sign-off reads, and
the scripts were run again on the same build at commit 7821878:

- ``hold_area.tcl`` compared 383.439 um2 with the 383.4 um2 of release 1.3,
  a figure given to a tenth; the buffers are release 1.3's (383.439 um2 on
  both layouts). Commit dbbc770 compares at that precision.
- The hand-off check's ``boundary`` session failed on the abstract's new
  RVTN and RVTP obstructions over the whole outline. Commit e13bea2 notes an
  implant layer added with the reference's implant obstruction, and still
  fails any other change.
- ``scan_chains.py`` traced chain 0 to a net that no cell drives: the cell
  models came from the synthesis libraries alone. Commits 9ab1181 and
  7821878 add the RVT libraries to the models and models of the RVT fillers.

=========================== ================================================
Script                      Result at 7821878, on the build of 0542cff
=========================== ================================================
Hand-off read-back          15 of 15 sessions passed; ``boundary`` notes the
                            RVTN and RVTP obstructions and finds the size,
                            pins, routing obstructions and the four pin
                            files equal to release 1.1's
Liberty of the two grades   identical at SS and FF, one model each
Clock report                core insertion 177.6 to 241.5 ps at SS (cap
                            350), skew 33.1 ps at SS and 22.9 ps at FF
                            (limit 80), as in release 1.3
Hold-buffer area            383.439 um2, 3.83% of 10,013.1 um2 (limit 10%
                            and release 1.3's 383.4 um2)
SLVT share                  9.18%, 7,319 of 79,716 cells (limit the lower of
                            25% and 1.3's 13.02%)
Leakage                     1,189.7 uW at SS, goal 781.8 uW missed, listed
Margin check                every rule holds (below)
Four-state reset check      no unknown control output in 628 core cycles
Scan shift simulation       16 chains, 11,483 flops, no mismatch
Cell census                 78,564 logic cells, 880 spare cells (80 ties) in
                            40 clusters, farthest logic cell 24.9 um from a
                            cluster (limit 27)
GDS outline                 41 layers, every shape inside the die
=========================== ================================================

Leakage and margins
-------------------

``make leakage`` on the final layout (hand-off parasitics), in uW:

======== ======= ====== ========= ======== ========
Flavour  Cells   Share  SS        TT       FF
======== ======= ====== ========= ======== ========
RVT      30,972  38.9 % 37.1      2.7      1.8
LVT      41,425  52.0 % 525.8     54.1     29.4
SLVT     7,319   9.2 %  626.7     103.5    66.6
Total    79,716         1,189.7   160.4    97.9
======== ======= ====== ========= ======== ========

goal: at most 781.8 uW at SS (half of release 1.3's 1,563.5 uW); measured
1,189.7 uW, 76.1%: missed, listed as ``leakage_goal`` in
``signoff/pending``. The SRAMs add an estimated 2,578 uW.

``make margin-check`` against release 1.3's table (950 MHz, one corner a
session, hand-off parasitics):

.. code-block:: text

   setup endpoints under 53.0 ps at SS: 54 now, 54 in the reference
   cells in RVT: 30972
   hold worst: func_ss 30.01 ps, func_ff 11.10 ps, shift_ff 11.10 ps
   class                  under margin ref. under worst ref.  worst now SRAM pins  worst SS  worst FF
   ports                            50         50       28.3       28.3         0         -         -
   macro reads                       0          0          -          -      1792      67.4     366.9
   macro inputs                      0          0          -          -      2008      63.5     445.8
   scoreboard lookups                4          4       38.8       39.1         0         -         -
   PASS every rule holds

The SRAM pins' figures are estimates (typical-only SRAM model with a 10%
derate). Every SRAM pin keeps at least its release 1.3 slack at SS and FF;
the worst input pin reads 63.5 ps at SS against 63.2 ps.
