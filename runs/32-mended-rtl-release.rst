Run 32: the mended RTL, laid out anew and signed off at 850 and 950 MHz (release 1.5)
=====================================================================================

Three cases broke rules of *Narthex-SEQ interface* with legal input on the
RTL of release 1.4:

- Slot allocation, "a blocked ring never blocks another ring once its
  descriptors have been accepted": ``desc_ingress`` wrote only the older
  entry of its two-entry buffer into a ring and waited while that ring was
  full, so a descriptor for another ring behind it waited too, and
  ``desc_ready`` stayed low.
- Slot allocation, allocation while 8 places are free: ``ring_manager``
  served lane 0 first at the shared record room and list queues. At exactly
  8 free places lane 0 allocated in every turn, lane 1 then needed room for
  two records, and each lane 0 allocation held a record for one cycle, so
  lane 1 never allocated.
- Register ring, "an answer other than an ok read carries the request's data
  field unchanged": the ring node loaded ``job_status`` from the core's
  asynchronous ``response_status`` and, at the same edge, loaded
  ``job_data`` only if that status was ok. A core reset that answers a
  request again (status reset, bit 1) at the node's capture edge could
  resolve the two differently.

Commit d8443b9 mends them: the ingress writes its younger entry first when
the older one's ring is full and the younger one's ring has room (order
within a ring kept); the lanes take turns when only one fits, the lane that
lost the last turn going first; the node samples the status into its status
flops alone, captures the response data into ``answer_data`` at every
capture, and chooses between it and the request's data at the send.

Tests before and after
----------------------

Two directed cases (``tests/cases/narthex_order_cases_tb.sv``, an extra bench
of the sign-off configuration) ran on the RTL of 28f8d8e (release 1.4's RTL)
and of d8443b9. Before the mend:

.. code-block:: text

   BENCH FAIL: cycle 1042: the ring 4 job was never offered on eng_mimo while ring 3 was full
   BENCH FAIL: cycle 1042: desc_ready stayed low while ring 3 was full
   BENCH FAIL: cycle 5978: 60 of 60 lane 1 descriptors not offered within 16 cycles of their acceptance, 60 never

After it both pass: the ring 4 job is offered 9 cycles after its acceptance
(bound 16) and ``desc_ready`` rises after 1 (bound 3), and every lane 1
descriptor pushed after the first 1,500 is offered within 13 cycles (bound
16). The cases use rings 2 to 4 and 6 rather than ring 0, since the ECO
rehearsal's variant runs the extra benches with the released model, which
rejects its FFT parity bit. The case ``margin_lanes`` also catches a new
control mutant, ``first_goes[0]`` stuck at 1, which the main bench misses.

The crossing entries of ``u_regs.response_status`` and
``u_regs.response_data`` now name ``u_ring_node.job_status*`` and
``u_ring_node.answer_data*`` as their only destinations. ``signoff run
--only crossings`` on the scan-stitched placement of each RTL (the crossings
check reads the netlist alone):

.. code-block:: text

   RTL of 28f8d8e:
   FAIL  crossings    9 of 11 items passed, 100 s
        fail unlisted/func: 48 crossings with no [[crossing]] entry: u_regs.response_data[9] (core_clk) to u_ring_node.job_data[9] (ring_clk), u_regs.response_status[1] (core_clk) to u_ring_node.job_data[9] (ring_clk). ...
   RTL of d8443b9:
   PASS  crossings    11 of 11 items passed, 111 s

No other core-domain signal reaches more than one ring-domain register: the
acknowledge and the core reset each enter one synchronizer, and the request
fields enter the core's access registers alone, which their entry now names.

Layout
------

The whole flow ran from synthesis on 8 threads at the stage inputs of
d8443b9 (later commits change no stage input) into the main build. The
stages are those of release 1.4's main branch: the recovery after the timing
ECO reads its rules in the open timer (run 30). A fresh clone of e1699da
with an empty build folder rebuilt the same timing-ECO DEF and the same
final DEF (sha256 ``82d93df2...``, now ``eco/release.sha256``).

=========================== ====================== =======================
Figure                      Release 1.4            Release 1.5
=========================== ====================== =======================
Synthesized cells           64,457                 63,416
Logic cells placed          78,564                 78,241
Cell area (sign-off)        10,013.1 um2           9,961.2 um2
Wire length                 797,606 um             823,316 um
Setup at 950 MHz, SS        +28.79 ps              +28.17 ps
Setup at 850 MHz, SS        +90.79 ps              +90.17 ps
Hold at FF                  +11.10 ps              +11.06 ps
Endpoints under 53 ps (950) 54                     72, all ports
Core skew SS / FF           33.1 / 22.9 ps         28.3 / 22.4 ps
Latest sink at SS           241.5 ps               255.5 ps
Hold-buffer area            383.439 um2            375.974 um2
RVT / LVT / SLVT            38.85 / 51.97 / 9.18 % 18.26 / 68.80 / 12.94 %
Leakage at SS               1,189.7 uW             1,450.8 uW
Power at 950 MHz (typical)  126.71 mW              127.27 mW
Ring scan chain             95 flops               111 flops
=========================== ====================== =======================

The worst setup path at 950 MHz is ``cpl_mimo_data[13]`` to
``u_release.pending[10]``; the timing ECO's own reading was +28.1 ps. The
recovery found six SRAM reads under the 80 ps floor after the timing ECO,
raised three with one flavour change, and left three reads of
``g_list[1]`` (``rd_out[54]`` to ``rd_out[56]``, 74.3 to 75.2 ps). It then
held 100 endpoints and 4,017 SRAM read pins and cell outputs to their own
slack and kept the flavour of the 61,103 cells around them, so only 15,535
logic cells and 925 registers could move. Every round of register moves
was taken back whole: each broke about 618 held endpoints, 40 of them with no
moved cell in their cones (``u_release.pending[10]`` from 28.2 to 27.1 ps),
which points at the moved registers' clock-pin loads on the shared leaf
nets; that was not examined further. 14,674 cells moved in all.
Leakage at SS is 1,450.8 uW, above release 1.4's 1,189.7 uW, whose recovery
was timed in the router's session and moved 30,972 cells to RVT.

Sign-off
--------

The record runs, one per name on 8 threads beside another run:

.. code-block:: text

   signoff run signoff/narthex_seq_950.toml -D flow=build/flow --out build/signoff/narthex_seq_950 -j 8 --record
   SIGNOFF PASS narthex_seq_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/narthex_seq.toml -D flow=build/flow --out build/signoff/narthex_seq -j 8 --record
   SIGNOFF PASS narthex_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Then the release runs on the same build:

.. code-block:: text

   signoff run signoff/narthex_seq_950.toml -D flow=build/flow --out build/signoff/narthex_seq_950.release -j 8 --release
   SIGNOFF PASS narthex_seq_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/narthex_seq.toml -D flow=build/flow --out build/signoff/narthex_seq.release -j 8 --release
   SIGNOFF PASS narthex_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Project scripts
---------------

Every project script ran on the main build at the stage inputs of
d8443b9 and the scripts of 49449b9:

=========================== ================================================
Script                      Result
=========================== ================================================
Hand-off read-back          15 of 15 sessions passed; ``boundary`` finds the
                            size, pins, routing obstructions and the four
                            pin files equal to release 1.1's
Clock report                core insertion 196.1 to 255.5 ps at SS (cap
                            350), skew 28.3 ps at SS and 22.4 ps at FF
                            (limit 80)
Hold-buffer area            375.974 um2, 3.77% of 9,961.2 um2, equal to the
                            timing ECO's layout
SLVT share                  12.94%, 10,270 of 79,393 cells, against 13.27%
                            after the timing ECO (limit 25%)
Flavour check               clock tree SL 700 and L 11, registers L 11,423
                            and SL 81, logic R 14,497, L 42,038, SL 9,489;
                            passed
Leakage                     1,450.8 uW at SS, goal 781.8 uW missed, listed
Margin check                every rule holds but the three SRAM floor misses,
                            which are listed (below)
Four-state reset check      no unknown control output in 628 core cycles
Scan shift simulation       16 chains, 11,500 flops, no mismatch
Cell census                 78,241 logic cells, 880 spare cells (80 ties) in
                            40 clusters, farthest logic cell 24.9 um from a
                            cluster (limit 27)
GDS outline                 41 layers, every shape inside the die
=========================== ================================================

``make margin-check`` against the timing ECO's layout of the same build
(950 MHz, one corner a session, hand-off parasitics):

.. code-block:: text

   setup margin 53.0 ps (LVT and SLVT drivers), RVT margin 64.0 ps, hold margin 11.0 ps
   setup endpoints under 53.0 ps at SS: 72 now, 72 in the reference
   cells in RVT: 14497
   hold worst: func_ss 30.88 ps, func_ff 11.06 ps, shift_ff 11.06 ps
   SRAM table: 186 pins under the limit, 2193 worst-path queries, 16568 pairs, 1282.3 s in 8 sessions side by side
   class                  under margin ref. under worst ref.  worst now SRAM pins  worst SS  worst FF
   ports                            72         72       28.2       28.2         0         -         -
   macro reads                       0          0          -          -      1792      74.3     367.4
   macro inputs                      0          0          -          -      1984      61.9     444.5
   scoreboard lookups                0          0          -          -         0         -         -
   OPEN 3 SRAM floor misses, listed as sram_floor in signoff/pending:
     sram floor: g_list[1].u_list.u_macro/rd_out[54] at 74.30 ps, under the read floor of 80 ps
     sram floor: g_list[1].u_list.u_macro/rd_out[55] at 74.27 ps, under the read floor of 80 ps
     sram floor: g_list[1].u_list.u_macro/rd_out[56] at 75.19 ps, under the read floor of 80 ps
   PASS every rule holds

The three reads under the floor are listed as ``sram_floor`` in
``signoff/pending``. The SRAM figures rest on the typical-only SRAM model
and are estimates.

Continuous integration ran in a fresh clone of 76a3b63 with an empty
``HOME`` and ended ``ci: 8 passed, 0 failed``.

ECO rehearsal
-------------

The metal-only ECO rehearsal was replayed on this layout in the fresh
clone's build, whose final DEF matches
``eco/release.sha256``: ``make metal-eco ECO=rehearsal ECO_THREADS=4`` took
five spares, routed 13 nets again and passed its guard (``ECO GUARD PASS``,
731,788 cells compared, 15 pin connections changed). Its taps cost 15.8 ps
(LVT driver, 32 loads), 38.0 ps (SLVT) and 40.8 ps (LVT), under the 42.9 ps
behind the 53 ps margin; worst setup at SS went from +28.17 to +26.95 ps,
and the SRAM reads and hold did not move. Its variants
were signed off with ``--record`` in that clone (its ``lock`` check found no
locked copy beside that clone and was not applicable; the record runs of
the main build passed it), ``SIGNOFF PASS narthex_seq-rehearsal: 28
passed`` and ``SIGNOFF PASS narthex_seq_950-rehearsal: 28 passed``, with
``frozen`` passing (6 of 6 items) at both grades; setup +88.95 and
+26.95 ps, hold +11.06 ps. Their rows in ``runs/signoff.csv`` are now those
of release 1.5's layout.

Not done
--------

- The probes of the tap cost (``eco/probe_rvt_short``, ``eco/probe_rvt_long``)
  name nets of release 1.4's layout, so they no longer apply. They run at
  commit 28f8d8e on a build of release 1.4 (``ECO_RELEASE_DIR``), as run 31
  records.
- The leakage goal and the three SRAM floor misses stay open
  (``signoff/pending``), and the corrected tap costs of run 31 are not in the
  margins.
