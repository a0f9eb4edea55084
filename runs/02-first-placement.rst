Run 02: first floorplan and placement
=====================================

RTL at commit 4116ef0 with ``READY_DEPTH`` 16. Core 159.7 x 319.7 um from 9,574
um2 of cells and 16,934 um2 of macros at 52%.

Three changes came out of the trial runs before the stage scripts were
committed.

================================== ============================== ==============================
Change                             Before                         After
================================== ============================== ==============================
Scan chains sorted on y in each    720 mm of chain wire (median   26.8 mm (median 1.4 um),
band, not on x                     hop 29 um), scan stage WNS     WNS -154 ps, TNS -14.7 ns,
                                   -243 ps, TNS -95.8 ns, 88,551  82,030 cells
                                   cells after repair
Scoreboard region takes the logic  trial global route: 14% of the 11 congestion marks, WNS
feeding only its registers; lists  die over capacity, up to 233%, +71.1 ps
back to back with the queue        WNS -210.9 ps
M5 strap pitch 10.8 to 5.4 um      worst static drop 5.07%        1.49% at about 113 mW
                                                                  (an estimate)
================================== ============================== ==============================

After the changes the stages gave:

=========== ========= ========= =======
Stage       WNS (ps)  TNS (ps)  Cells
=========== ========= ========= =======
floorplan   +12.0     0         72,240
place       -40.5     -192      77,630
scan        -73.6     -952      78,159
detail      +81.2     0         79,432
=========== ========= ========= =======

Utilization was 55.5% after detailed placement. The floorplan check was seen
to fail on macros turned to R180 and on two macros 0.02 um apart.
