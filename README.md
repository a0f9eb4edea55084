# Narthex-SEQ

Narthex-SEQ is the NR slot job sequencer of our 5G handset modem. The L1 control
processor pushes 128-bit job descriptors into eight rings, one per engine class
(FFT, channel estimation, MIMO detection, LDPC) and direction. The block gives
each job one of 512 slots, counts down its predecessors in a scoreboard, and
issues ready jobs earliest deadline first to four engine ports. Sixteen deadline
monitors abort late jobs, and completions and aborts release successors and are
reported through a completion queue. Configuration travels on a register ring,
and the MIMO detector's 257-bit LLR bus passes through the block in exactly three
core cycles. It is one flat ASAP7 block at 850 MHz with 20 SRAM macros.

<img src="runs/layout.png" width="240" alt="Final layout of narthex_seq, cells coloured by unit, spare clusters outlined">

The picture is the final layout of run 14 with the routing left out, drawn by
`make picture`: ring memories in the north and south bands, the completion
queue and successor lists west of the scoreboard (red) in the centre, the
context memories in two columns by the east engine ports, the ready windows and
issue ports (blue) around them, the three LLR station rows across the block,
and the 40 spare-cell clusters outlined in cyan. `runs/layout_large.png` is the
same view at 800 px, with a legend, and `runs/routing.png` the routing density
by layer.

## Status

**Signed off, release 1.1.** `make signoff` in a fresh clone of commit
8810743, with an empty build folder, rebuilt everything from synthesis and
ended `SIGNOFF PASS narthex_seq: 29 passed` with the record compared (run 15),
every project script passed on the same layout, and `signoff run
signoff/narthex_seq.toml --release` passed on that build. The figures below
are those of run 14, `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of
commit c48a99f, whose final DEF is identical to run 15's; its sha256 is kept in
`eco/release.sha256`. Commit 8810743 is tagged `v1.1`, and later commits add
only run records and documents.
Nothing is open, so there is no `signoff/pending`.

Since release 1.0 (tag `v1.0`):

- 40 clusters of spare cells (800 gates and registers with 80 tie cells,
  110 um2) are placed before the standard cells, fixed and left alone by every
  later step, so that a fix after hand-off can be made in metal only
  (*Narthex-SEQ design plan*, Spare cells).
- `make metal-eco ECO=NAME` makes such a fix on the released layout, and
  `signoff/narthex_seq_eco.toml` signs the result off against the release with
  `[frozen]` and against the changed RTL with `equiv`. The rehearsal in
  `eco/rehearsal` (one register and five gates on six spares, 16 nets routed
  again) ended `SIGNOFF PASS narthex_seq-rehearsal: 29 passed` with no change
  to the base layers, placement, ports, pins, pin order or outline, setup
  +34.3 ps and hold +9.89 ps (run 16, `runs/16-eco-rehearsal.rst`). `eco/no_spare` shows the stage stopping on a
  change that the spares cannot take.
- The core stands two rows inside the die at north and south, so that every
  GDS shape lies inside the outline, and `make signoff` checks it.
- The stand-alone hand-off constraints no longer read more slack than
  sign-off at any port, and the hand-off check fails where they would.
- The completion queue's margins for two allocations in one cycle are reached
  by a unit bench and a proof (`make formal`), and loosening any of them by
  one fails.
- The RTL is that of release 1.0.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, `func` and `shift`, SS to FF, 5% OCV | 0 ps or more | +54.0 ps (SS, `func`) | sign-off slack, run 14 | met |
| Hold, both modes, every corner | 0 ps or more | +9.95 ps (FF, from `cq_ready`) | sign-off slack, run 14 | met, 1.05 ps less than 1.0 |
| Core skew, SRAM clock pins counted | 80 ps | 61.4 ps (SS), 58.8 ps (FF) | `make clock-report`, run 14 | met, 20 ps more than 1.0 |
| Core insertion at every sink | 350 ps | 290.5 ps (SS, late derate) | `make clock-report`, run 14 | met |
| Hold buffers | 10% of cell area | 4.40% (441.8 um2) | `make hold-area`, run 14 | met |
| SLVT share | 25% of cells | 3.04% | `make vt-share`, run 14 | met |
| Static IR drop per rail | 3% | 0.69% (estimate, typical-only SRAM power) | sign-off ir, run 14 | met |
| LLR feedthrough | exactly 3 cycles | 3 | bench `llr`, run 14 | met |
| Completion to issue of a freed successor | 10 cycles | 10 | bench `latency`, run 14 | met, no margin |
| Sustained dispatch | 1,000 jobs per kcycle | 1,000, least of six windows (five seeds and the heaviest mix), rounded down | bench `workload`, run 14 | met |
| Outline | 156.546 x 313.2 um, 49,030 um2 | 49,030.2 um2, core 48,861.1 um2 | sign-off goals, run 14 | met |
| GDS inside the outline | no shape outside the die | none (41 layers) | `make gds-outline-check`, run 14 | met |
| Utilization | 52% at the start | 50.6% at the start in the frozen outline, 53.1% after the floorplan, 55.6% final | floorplan stage, sign-off placement | below 52%, see weaknesses |
| Spare cells | about 1% of logic cells, a cluster within 27 um of every logic cell | 800 (1.0%) and 80 ties, 110.2 um2; farthest logic cell 24.9 um | `make cell-census`, run 14 | met |
| DRC, LVS, routing | no marker | 0 | sign-off, run 14 | met |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | sign-off coverage, run 14 | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | sign-off mutants, run 14 | met |
| Cells | about 48,000 (estimate), 96,000 placed ceiling | 64,015 synthesized; 78,389 logic cells, 880 spare cells and 273 ties placed (79,542 as sign-off counts them), besides 7,046 taps and end caps and the fill | sign-off size and placement, `make cell-census`, run 14 | over the estimate, under the ceiling |
| Scan | 16 chains, every chain shifts | 15 x 759 or 760 core, 95 ring | `make scan-shift`, run 14 | met |
| Four-state reset | no unknown control output | none in 628 cycles | `make xcheck`, run 14 | met |

The requirements estimate about 48,000 cells as placed. The synthesized count
is a third over that and the placed count 63% over, even at the smallest
ready-window depth (8). The scoreboard's four forwarding
lookups, the list and record queues and the 128-bit context registers are
larger than estimated (*Narthex-SEQ design plan*, Units), and the layout adds
about 16,000 repair, hold, port and clock buffers. The locked ceiling of
96,000 placed cells is met.

Release 1.0 is still built from its tag: `git checkout v1.0`, then `make
signoff` in an empty build folder. Its shift-mode stand-alone constraints read
up to 245 ps more slack than sign-off at 11 ports and its GDS reaches 33 nm
past the outline, so its hand-off views are replaced by those of 1.1.

## Known weaknesses

- The completion queue's port moves one record per cycle and every job writes
  one, so at one job per cycle the port is fully loaded and the records
  waiting behave like a random walk without drift. The workload saw at most 48
  waiting in a window of 50,000 cycles; a run long enough to reach the 513
  places would hold off completions.
- Sustained dispatch is specified for the stated workload, which includes
  chains of dependent jobs at most eight deep and a processor that reads the
  queue in every cycle.
- A lane's older buffer entry holds up the one behind it while it waits for a
  list bank, and lane 0 is always served first at the shared list queues and
  record places.
- The staging buffer of the completion queue has five entries more than its
  worst case (19 of 24), which the plan's margins do not use.
- Three of the 30 mutants survive, and none changes what the ports show: a
  ring's write enable stuck high (the macro returns the old word, and an entry
  is never read twice), a register response loaded under reset (it is
  rewritten before any use), and a successor index that a list word never
  reaches.
- The starting utilization in the frozen outline is 50.6%, below the 52% at
  which the outline was sized, since the inverting gates of run 10 made the
  netlist smaller.
- Completion to issue is exactly at its bound of 10 cycles.
- Core skew rose from 41.8 to 61.4 ps at SS with the spare cells and the inset
  core: the latest sinks (scoreboard) arrive 17 ps later and the ring memories
  spread over 35 ps. The cause is not isolated, and the limit of 80 ps holds.
  Hold at FF fell from +11.0 to +9.95 ps on an input path (`cq_ready`), which
  the router's timer reads 2.4 ps kinder than sign-off.
- The LLR stations are scan flops with inverters (the kit's scan flops have
  only QN). The plan keeps them on the chains, which the requirement that no
  logic be added to the bus may be read against.
- The IR figure feeds the grid at every block pin on the M6 straps, as the
  top level will, so the top's own drop adds to it.
- A spare register that an ECO uses is on no scan chain until the next
  base-layer release.
- The ECO stage finds the changed logic by simulating both netlists on random
  patterns, so it can miss a change that shows only under rare conditions; the
  equivalence check of the variant's sign-off is the proof. It chooses anchor
  nets without regard to their timing, and its only timing repair is a spare
  buffer in front of an endpoint. In the rehearsal an anchor on one of the
  slowest paths took the patch's load, and setup fell from +54.0 to +34.3 ps at
  sign-off, where the router's timer had read a loss of 6.9 ps.
- The bench's model check that a class takes a reserved monitor before a
  shared one assumes a job is picked at most 12 cycles before its first offer.
  Behind a stalled port head that can be wrong, so the check can raise a false
  alarm; no released run hit it, and the rehearsal's bench patch carries the
  corrected check.
- The bench moves `ring_rst_n` on a falling edge of the ring clock, which can
  fall within 0.1 ns of a core clock edge and trip the bench's own check that
  outputs change only after clock edges. The released runs pass because no
  such edge meets one; the rehearsal's bench patch moves the pin on core clock
  falling edges.

Figures that rest on the SRAM macros' typical-only Liberty (their timing carries a
10% derate) are estimates.

## Building

The tools are those installed on the chip machine. The project needs the
sign-off command `signoff`, which judges every result; `tools/` names the
synthesis, layout, simulation and equivalence tools, their versions and which
of them runs each step (`tools/README.rst`). `build/` may be a link to a cache
folder; everything in it is rebuilt from committed files.

| Command | What it does |
|---|---|
| `signoff run signoff/narthex_seq.toml --only lock,design,bench,coverage,mutants` | the test command: sources, bench, coverage and mutants (`make bench`) |
| `bash .ci/run` | continuous integration: the test command, the four-state reset check, the flow through global placement and scan stitch, the floorplan check, equivalence, the early sign-off and the staging proof |
| `make synth`, `make detail`, `make final` | synthesis, placement with repairs, clock tree to GDS |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff/`, and each view read back in a fresh session (*Narthex-SEQ integration notes*, Hand-off) |
| `make picture`, `make cell-census` | pictures of the final layout, and its cells by kind |
| `make signoff` | the whole flow, `signoff run`, the hand-off check, the cell census, the GDS outline check, the clock report, hold-buffer area, SLVT share, the four-state check and the scan shift simulation |
| `make metal-eco ECO=NAME`, `make metal-eco-equiv ECO=NAME` | a metal-only change of the released layout into `build/eco/NAME` (`eco/README.rst`), and its equivalence with the changed RTL |
| `signoff run signoff/narthex_seq_eco.toml -D eco=NAME` | sign-off of that variant, frozen against the release |
| `make formal` | the proof of the completion queue's staging bound (also in CI) |

Every stage runs on 8 threads (`THREADS` in the Makefile) and repeats exactly
at that count. A stage reruns when the content of its inputs changes. The
workload run of the bench simulates 313,000 cycles and runs in CI and in
`make signoff` alike.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derived
  sizes and margins.
- `doc/interface.rst`: ports, formats, states, registers and resets, enough to
  verify from.
- `doc/integration.rst`: notes for the chip team, with the hand-off views.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
