Narthex-SEQ integration notes
=============================

Narthex-SEQ is placed between the L1 control processor, to its west, and the
engine cluster, to its east. The MIMO detector lies to the north and the LDPC
cluster to the south, and the detector's LLR bus passes through the block
between them. The block is flat, about 150 by 300 um (the first synthesis fixes
the outline), and holds 20 SRAM macros. Its ports, formats and registers are
specified in *Narthex-SEQ interface*, and its design in *Narthex-SEQ design
plan*.

Pins
----

====== ============================================================ ==================
Side   Interfaces                                                   Neighbor
====== ============================================================ ==================
West   Descriptors, completion queue, register ring, timebase,      Control processor,
       scan, clocks and resets                                      modem timer
East   Engine ports and completions                                 Engine cluster
North  LLR in (``llr_in_valid``, ``llr_in_data``)                   MIMO detector
South  LLR out (``llr_out_valid``, ``llr_out_data``)                LDPC cluster
====== ============================================================ ==================

On the east side the pins are grouped by class in the order ``fft``, ``chest``,
``mimo``, ``ldpc`` from north to south. The engine cluster should order its
pins alike so that the 592 wires run straight across. The LLR pins have the
same x for each bit on the north and south edges, and the two neighbors take
their pin order from the one we hand over. The west and east pins are on M4 and
the LLR pins on M7.

The block routes on M1 to M7, with power straps on M5 and M6, and leaves M8 and
above to the chip. Its static IR-drop target of 3% covers only the block's
grid, from its power pins inward. The drop of the chip grid adds to it.

Clocks
------

=============== ============ =========================================================
Clock           Frequency    Notes
=============== ============ =========================================================
``core_clk``    850 MHz      All of the block except the ring node, LLR stations included
``ring_clk``    200 MHz      Ring node only, asynchronous to ``core_clk``
Shift           100 MHz      Both clocks from the tester, ``test_mode`` and ``scan_en`` at 1
=============== ============ =========================================================

Both clocks must run while either reset is asserted, because the resets are
synchronized for assertion as well as release. A reset that is applied with its
clock stopped takes effect only once the clock runs.

``time_gray`` comes from the modem timer. Each bit is synchronized separately,
so the count must be Gray coded, driven straight from the timer's flops and
advanced at most once in two core cycles. Keep the skew between its 24 bits at
our pins small. The block bounds its part of these paths to one core period.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may change at any time.
Each is synchronized by the clock of its domain and takes effect two or three
edges later. Hold each one low for at least four cycles of its clock.

The engine cluster must be reset with the sequencer's core reset. The block
does not drop jobs that are already inside the engines, and after the reset it
reuses slots, monitors and tag generations from zero. A completion of an old
job can then carry a tag that matches a new one. For example, if slot 0 was
running on monitor 0 at generation 0 when the core was reset, the first job
allocated to slot 0 afterwards can be issued with the same tag, and the old
completion would complete it. The tag check catches most stale completions, but
it is only a second guard. The simplest connection drives the engine cluster's
reset from the same source as ``core_rst_n``.

After a core reset, software starts again as if from power-up. The slot
allocation and the record sequence count from the end of the reset, the
configuration is back at its reset values, and the completion queue is empty.
During the core reset the ring node answers requests for our node in place with
status reset.

A ring reset alone clears only the ring node. Words for other nodes still pass
through it, but a request for our node passes through unanswered, so the ring
master needs a time-out. The core keeps running with its configuration. The LLR
feedthrough passes data through either reset.

Software rules
--------------

The firmware that writes descriptors must keep the four rules of *Narthex-SEQ
interface*, Software rules. The block does not check the first two.

1. A job is pushed only after all of its predecessors. Each ring holds its
   descriptors in order and waits for the head's slot, so a job pushed ahead of
   its predecessor can block the ring that the predecessor needs, and the rings
   deadlock.
2. A slot is named as a successor only after the done or late record that freed
   its previous occupant has been read. Otherwise a release can reach the slot
   while the previous occupant still holds it, and count down the wrong job.
3. Every live deadline lies within 2^22 ticks of the timebase. Deadlines are
   compared modulo 2^24. Further apart, two deadlines can be issued in the
   wrong order, and a distant deadline can look as if it had already passed.
4. The completion queue is read while a push waits for ``desc_ready``. A full
   queue holds off completions, and with them allocation, so firmware that
   only pushes can wait forever.

LLR feedthrough
---------------

The bus takes exactly three core cycles from ``llr_in`` to ``llr_out``. It has
no reset, no enable and no logic other than the three stations of 257 flops,
and it moves data in every cycle. Both neighbors time the bus against our
``core_clk`` pin, assuming that our insertion delay stays within 350 ps. We aim
at 250 ps, and the clock report gives the insertion at each station flop. The
budget is 470 ps outside the block in each direction. The chip clock tree must
therefore reach our ``core_clk`` pin at the same time as the neighbors' clock
pins, because any skew between them comes out of that budget.

Port budgets
------------

Each budget is the part of the core cycle (1,176 ps) that the path outside the
block may take, in both directions of a link. It counts from the mean clock
arrival at our port registers, except on the LLR bus, which counts from our
clock pin.

==================== ====================================== ==========================
Link                 Ports                                  Budget outside the block
==================== ====================================== ==========================
Descriptors          ``desc_valid``, ``desc_ready``,        530 ps
                     ``desc_data``
Engine ports         ``eng_C_valid``, ``eng_C_ready``,      470 ps
                     ``eng_C_context``
Engine completions   ``cpl_C_valid``, ``cpl_C_ready``,      590 ps
                     ``cpl_C_data``
Completion queue     ``cq_valid``, ``cq_ready``,            530 ps
                     ``cq_data``
LLR bus              ``llr_in_*``, ``llr_out_*``            470 ps, against the pin
Register ring        ``cfg_*``                              2.5 ns of 5 ns
==================== ====================================== ==========================

Our timing assumes that each input is driven by a ``BUFx4_ASAP7_75t_L`` and
that each output drives 5 fF. A weaker driver or a larger load must be checked
with the block's Liberty model.

Register ring
-------------

The block is one node on the daisy-chained register ring. Its node number is
the parameter ``NODE_ID`` (0 to 15, default 1), which is fixed at synthesis, so
another number means a new netlist. The number must differ from those of the
other nodes on the ring. Each node adds one ``ring_clk`` cycle to the words
that pass through it.

A request for our node is taken off the ring and answered later, in the first
cycle whose input word is empty. Two cases are answered in place, in the cycle
in which the request arrives: status busy when another request is still in
progress, and status reset while the core is in reset. Neither does anything,
and the master may retry.

Hand-off
--------

``make handoff`` builds each view below from the routed database into
``build/handoff/``, and ``make clock-report`` writes the clock report for the
slow and fast corners into ``build/flow/final/``. The Liberty models are
written one corner per session, from constraints without the driving cells.
The Liberty models and the clock report rest on the typical-only Liberty of
the macros, so their macro timing is an estimate.

===================== ===================================================================
View                  Contents
===================== ===================================================================
GDS                   Merged layout of the block with its macros
LEF abstract          Outline, pins with their layers, routing obstructions, power pins
Netlist               Gate-level Verilog of the routed block
SPEF                  Extracted parasitics of the routed block
Constraints           SDC for each mode, ``func`` and ``shift``
Liberty model         Timing models of the block at SS and FF
Pin order             Pins of each side in order, the LLR pins for the MIMO detector and
                      the LDPC cluster among them
Clock report          Insertion delay at every port register and macro clock pin, and
                      skew with the macro pins counted
===================== ===================================================================
