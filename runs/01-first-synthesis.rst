Run 01: first synthesis of the full RTL
=======================================

RTL at commit 4116ef0 with ``READY_DEPTH`` 16, synthesized at the slow corner
(LVT and SLVT, 1,176 ps) with the functional constraints.

The block came out at 68,817 cells (12,252 registers) and 8,858 um2 of
standard cells, against the plan's estimate of about 48,000 cells and 6,500
um2. Synthesis's own layout estimate met the clock with 2 ps to spare.

========================== =======
Unit                        Cells
========================== =======
``u_scoreboard``            19,012
four classes (window,       26,690
issue port, context)
``u_release``               4,312
``u_queue``                 3,632
``u_monitors``              3,493
``u_ring_manager``          1,739
``u_llr``                   1,285
``u_ingress``               960
``u_regs``                  905
other                       7,876
========================== =======

Two causes stand out. The ASAP7 scan flops have only a QN output, so with the
register polarity kept for the sign-off equivalence almost every register
carries an inverter (about 12,000 cells). The scoreboard's three 512-way
lookups of the 4-bit slot words, which the forwarding of in-flight updates
needs, are most of its size.

The reset synchronizer's test bypass was written as a mux, and synthesis built
it with a consensus term that kept ``core_rst_n`` in the cone of every reset
with ``test_mode`` held low (22,966 endpoints under the reset's exception). The
bypass is now an inverter and an AOI22 instantiated in ``reset_sync``.

The plan's rule then set ``READY_DEPTH`` to 8 (run 04).
