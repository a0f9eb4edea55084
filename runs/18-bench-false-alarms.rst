Run 18: the testbench's latent false alarms
===========================================

Release 1.1 listed two faults of the testbench that could only fail a good
design. Both are fixed in commit ec17c1d, and each has a directed case that
reaches it. A third of the same kind turned up on the way.

Faults and cases
----------------

The model checks that a class takes one of its two reserved deadline
monitors before a shared one. It dated the pick by the job's first offer at
the engine port and allowed 12 cycles. A job queued behind a stalled port
head can be picked long before its first offer, holding a shared monitor
taken while both reserved ones were busy. A port holds three picked jobs, so
the model now dates a pick by the transfer three ahead of it at the port, or
by a first offer into an empty port, whichever is later.

The bench moved ``ring_rst_n`` on a falling edge of the ring clock, and
``core_rst_n`` on a falling edge of the core clock. At 1.176 and 5.0 ns either
can lie within 0.1 ns of the other clock's rising edge, or on it, and the
bench's own check that control outputs change only after clock edges then
fires. The released ``core_reset`` run already moved the core reset 32 ps and
72 ps before ring edges, and passed only because ``cfg_out_valid`` did not
change there. Both pins now move at least 0.5 ns from any rising edge
(``move_ring_reset``, ``move_core_reset``).

``tests/cases/narthex_cases_tb.sv`` drives the top-level bench through two
cases, which sign-off runs as an extra bench:

================ ================================================================
Case             What it reaches
================ ================================================================
``stalled_head`` Channel estimation jobs behind a stalled head, each holding a
                 shared monitor, first offered about 203 cycles after a reserved
                 monitor freed
``reset_edges``  Four ring and four core reset pulses aimed at edges of the other
                 clock, with ring traffic that toggles ``cfg_out_valid`` every
                 ring cycle
================ ================================================================

On the bench and model of release 1.1 they fail:

.. code-block:: text

   stalled_head, model of 1.1:  BENCH FAIL: cycle 457: class 1 took shared monitor 9 while its monitor 2 was free
   reset_edges, bench of 1.1:   BENCH FAIL: cycle 409: a control output changed with a reset pin between clock edges
   reset_edges, bench of 1.1:   (core reset pulse) the same message at cycle 2175

The old bench with the new model fails only ``reset_edges``, and the new bench
with the old model only ``stalled_head``. The corrected check still catches a
real fault: with a scratch RTL that never offers a class's second reserved
monitor, the ``latency``, ``full_window``, ``aborts`` and ``deep_graph`` runs
fail with ``class 1 took shared monitor 8 while its monitor 3 was free``. The
case measures the gap from each reset move to the next rising edge, 294 ps at
the least.

Sign-off of the sources
-----------------------

``signoff run signoff/narthex_seq.toml --only lock,design,bench,coverage,mutants``
on 4 threads passed all five checks (bench 16 of 16 runs). The main bench's
twelve runs print the same figures as before.

================ ============== ==============
Figure           Release 1.1    Run 18
================ ============== ==============
Lines            99.7%          99.74% (1,162 of 1,165)
Branches         99.7%          99.74% (391 of 392)
Mutants          27 of 30       27 of 30
Control mutants  20 of 20       20 of 20
================ ============== ==============

The same three mutants survive (``cfg_regs.sv`` line 214, ``sram_ring.sv``
line 11, ``release_engine.sv`` line 513). The cases take 0.03 and 0.2 s.

The rehearsal's bench patch now holds only its own steps (the parity model,
the FFT offer counts and ``fft_parity``), 247 lines instead of 311. It applies
to the fixed bench after ``rtl.patch``, and the patched bench passes
``fft_parity``, ``core_reset``, ``latency`` and ``full_window`` on the changed
RTL and fails on the released one (``reserved bits 00000, expected 00001``).

Not done here: gate-level simulation was left to the whole sign-off (run 19),
since no layout existed in this build. The cases keep the FFT port idle,
because a variant's sign-off runs extra benches with the unpatched model,
which rejects bit 108 on an FFT transfer. The ``reset_edges`` pulse timing
follows the two clock periods that sign-off applies.
