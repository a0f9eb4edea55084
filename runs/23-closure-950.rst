Run 23: closing the layout at 950 MHz
=====================================

Run 21 timed release 1.2 at 950 MHz and found 157 endpoints short, by
63.8 ps at worst, with every path spending under 6% of its delay in wires.
This run closes the layout at the grade from the release's floorplan, with
the RTL as released. Each attempt ran from synthesis to the final stage on 8
threads in a build folder of its own (``build/t1`` to ``build/t5``, and
``build/flow`` for the first and the last), about 9 minutes each. Setup is
the worst slack of ``func`` at SS and hold that at FF, in ps, from the
router's timer on sign-off's extraction unless marked (s).

========= ======================== ====== ===== ===== ====== ============= =====
Attempt   Change                   Detail Tree  GRT   Route  Timing ECO    Hold
========= ======================== ====== ===== ===== ====== ============= =====
0         950 MHz constraints      14.4   1.0   20.0  23.5   25.3 -> 34.6  11.2
t1        repair margin 45 ps      6.4    -     -     -      -             -
t2        area price 10            1.9    -     13.5  18.0   22.7 -> 25.3  11.5
1         xp gates free            21.8   11.3  18.6  26.0   29.5 -> 34.2  11.1
2         hold keeps setup margin  21.8   12.7  17.8  23.0   27.7 -> 30.9  11.0
3         port buffers kept        23.2   13.2  18.6  23.3   27.9 -> 28.3  11.2
========= ======================== ====== ===== ===== ====== ============= =====

Trial t1 was stopped after detailed placement. Attempt 2 read +31.5 ps at
sign-off's timing.

Attempt 0 changed nothing but the constraints: synthesis, every layout stage
and the timing ECO read ``constraints/func_950.sdc``. Synthesis gave 64,477
cells (64,015 at 850 MHz) and estimated the clock met with 0 ps to spare. The
flow met 950 MHz with +34.6 ps, against the 55 ps that the timing ECO was
then set to repair to. SLVT rose to 11.92% of the cells and hold buffers took
3.83% of the area. The ten worst paths all came from the completion ports
(``cpl_C_data``, ``cpl_C_valid``) into the release engine, the monitors and
the completion queue, with 15 to 20 cells each:

.. code-block:: text

   cpl_chest_data[12] -> u_release.pending[13]   34.6 ps, 17 cells
     _19007_/Y (OAI22xp33_ASAP7_75t_L)     38.0 ps
     u_release._06645_/Y (OAI322xp33_ASAP7_75t_L)   28.6 ps
     every other cell SLVT

On each of these ten paths the only LVT logic cells were AOI and OAI gates of
xp sizes. Synthesis maps onto them, since most of these gates have no other
size, but the flow kept every ``*xp*`` cell out of its repairs, so it could
neither size them nor swap them to SLVT. The port reference (the mean late
arrival, 220.5 ps) against the capture register's early arrival (197.4 ps)
costs these paths about 23 ps, which is the 5% OCV on the insertion. The
capture registers themselves sit within 8 ps of the mean arrival (attempt 2,
244 registers), so no clock balancing would gain here, and useful skew on
port registers is out.

Two trials changed the repair's settings and were dropped. With the setup
margin of the stages before routing raised from 0 and 10 ps to 45 ps (t1),
detailed placement ended at 6.4 ps against 14.4 ps, and the run was stopped
there. With the router's price of area against period raised from its default
to 10 (t2), every stage read 2.6 to 12.5 ps less than attempt 0. Neither gave a
reason to expect better, so neither went further.

Attempt 1 lets the repairs use the AOI and OAI gates of xp sizes, as
synthesis does (``dont_use_exceptions`` in ``flow/config.tcl``). Detailed
placement rose from 14.4 to 21.8 ps, and the tree from 1.0 to 11.3 ps. After
the timing ECO the worst path had no LVT logic cell left, but it carried two
hold buffers, 54.7 ps in all:

.. code-block:: text

   cpl_chest_data[12] -> u_release.input_list[3]   34.2 ps, 16 cells
     hold21477/Y (HB1xp67_ASAP7_75t_L)   26.5 ps
     hold21432/Y (HB1xp67_ASAP7_75t_L)   28.2 ps

A completion input has no minimum delay beyond the mean clock arrival, so its
short branches need hold buffers at the fast corner. Hold repair had put them
on the shared part of the path, where they also delay the long branch, and
setup repair keeps every buffer so as not to lose the port buffers. Attempt 2
gives hold repair the release's setup margin (``-setup_margin`` in
``repair_hold``, ``flow/modes.tcl``), so that it buffers only where setup
keeps that margin. The worst paths then had no hold buffer and no LVT logic
cell. Sign-off's timing (``--only timing`` of ``narthex_seq_950``) read
+31.5 ps at SS, and 65 endpoints under the 53 ps margin, all of them
completion port paths. Sign-off also failed ``port_buffers``:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: cpl_mimo_valid

The repair before the tree had rebuilt the logic behind ``cpl_mimo_valid``
into an AND2 that the port drives directly, next to its buffer. Attempt 0's
netlist had the same fault. Attempt 3 keeps every input port's buffer through
the repairs (a router hook, ``tools/hooks/port_buffers.tcl``), and this is the
committed flow (commit 8292035). Its final DEF is the same in ``build/t5`` and
``build/flow`` (sha256 ff6f30d5...).

Result
------

============================ ============ ============ ============
Figure                       1.2 (run 19) attempt 0    attempt 3
============================ ============ ============ ============
Setup at 950 MHz, SS (ps)    -63.8 (s)    +34.6        +28.3
Hold, FF (ps)                +10.9 (s)    +11.2        +11.2
Cells after the timing ECO   78,819       79,055       78,836
Cell area (um2)              10,017.9     9,972.3      9,902.9
SLVT share                   4.65%        11.92%       13.02%
Hold buffers, share of area  3.78%        3.83%        3.83%
============================ ============ ============ ============

Placement, sizing and Vt close the grade, so the RTL stays as released. The
worst paths are the completion inputs into the release engine's input
buffer, the monitors' held, aborted and expired flags and the completion
queue's room flags. They are 15 to 20 SLVT cells deep with no hold buffer,
and their wires take a few percent of the delay. Placement cannot shorten
them much and no cell on them has a faster Vt left. Closing them further
means restructuring the RTL inside the cycle, which the requirements allow
only for a path that placement, sizing and Vt cannot close. These paths
close, so it was not done.

The setup margin of the timing ECO
----------------------------------

Release 1.2 repaired setup to 55 ps, the figure of release 1.1. For 1.3 the
margin is what a metal-only change needs at 950 MHz. The metal-only stage
stops when a scene's worst setup slack would fall under its floor of 10 ps.
It taps a kept net as it is when that net has at least 100 ps of slack
(``eco_tap_slack``), and the costliest tap measured on release 1.2 took
75.5 ps, so such a net keeps its floor. A net below 100 ps is tapped only
when no copy of the input has more. In the rehearsal replayed on release 1.2
at 950 MHz, input ``n1`` was such a tap: its one candidate, ``net8583``, had
61.2 ps and kept 18.3 ps, a loss of 42.9 ps (``eco/README.rst``, Tap cost).
The margin is the floor plus that loss, 10 + 42.9 = 52.9 ps, and the timing
ECO repairs setup to 53 ps (``eco_setup_margin``), against 55 ps before.

The layout reaches that margin on every path but the completion port paths.
Those end at +28.3 ps in the router, so a metal-only change whose only tap
lies on one of them, on a net under 100 ps, would stop at the floor. The
stage then writes no database, and the change would need a layout run.

What was not checked
--------------------

The trials t1 and t2 were judged at detailed placement and global route only
and are not in the repository. Attempts 0 to 2 were not signed off in full;
attempt 2 had sign-off's timing alone. The SLVT share of attempts 1 and 2 was
not measured.
