Run 03: first clock tree, route and sign-off try
================================================

RTL at commit efebf2b (``READY_DEPTH`` 8), the stages of commit 2061580 at 8
threads: 62,263 cells after synthesis, 74,301 after routing. Sign-off was run
on slack, clocks, electrical, placement and routing only.

::

  PASS  placement    4 of 4 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  FAIL  routing      4 of 5 items passed
          fail rules/Metal_Spacing/M4: 6 ... _05883_ and inst:g_class[2].u_context_low.u_macro at 104.394 155.544 um ...
  PASS  clocks       16 of 16 items passed

Setup slack was +32 ps at SS and hold +1.9 ps at FF. The clock report gave 279
ps of insertion at most and 57.5 ps of skew with the SRAM clock pins counted,
hold buffers took 3.1% of the cell area and SLVT 4.6% of the cells.

The six spacing markers came from the context memories, which were stacked
with no gap: ``rd_out[0]`` lies 48 nm above a macro's lower edge, so the wire
that enters it runs too close to the macro below. The router also counted 22
markers between the back-to-back ring pairs, which stood 20 nm apart. The
floorplan now keeps 0.1 um between neighbouring macros and steps the context
stack by a whole macro grid. The router's timer read hold 3 ps better than
sign-off's extraction, so the ECO stage now repairs hold to 10 ps.

====================== ============= =============
Figure                 Before        After (run 06)
====================== ============= =============
router markers         28            0
sign-off M4 markers    6             see run 06
ECO hold margin        5 ps          10 ps
====================== ============= =============
