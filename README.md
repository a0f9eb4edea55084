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

<img src="runs/layout.png" width="240" alt="Final layout of narthex_seq, cells coloured by unit">

The picture is the final layout of run 12 with the routing left out, drawn by
`make picture`: ring memories in the north and south bands, the completion
queue and successor lists west of the scoreboard (red) in the centre, the
context memories in two columns by the east engine ports, the ready windows and
issue ports (blue) around them, and the three LLR station rows across the
block. `runs/layout_large.png` is the same view at 800 px, with a legend, and
`runs/routing.png` the routing density by layer.

## Status

**Signed off, release 1.0.** `make signoff` in a fresh clone of commit
314f96e, with an empty build folder, rebuilt everything from synthesis and
ended `SIGNOFF PASS narthex_seq: 29 passed` (run 13), every project script
passed on the same layout, and `signoff run signoff/narthex_seq.toml
--release` passed on that build. Run 12 had given the same layout from commit
136f34f and wrote `runs/signoff.csv`. The block is flat, so its sign-off
timing is also its flat timing. The RTL changed after the freeze of run 08 to
allocate two jobs per cycle (run 11), inside the frozen outline of 156.546 x
313.2 um (49,030 um2). Nothing is open, so there is no `signoff/pending`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, `func` and `shift`, SS to FF, 5% OCV | 0 ps or more | +36.8 ps (SS, `func`) | sign-off slack, runs 12 and 13 | met |
| Hold, both modes, every corner | 0 ps or more | +11.0 ps (FF) | sign-off slack, runs 12 and 13 | met |
| Core skew, SRAM clock pins counted | 80 ps | 41.8 ps (SS), 42.7 ps (FF) | `make clock-report`, run 12 | met |
| Core insertion at every sink | 350 ps | 273.6 ps (SS, late derate) | `make clock-report`, run 12 | met |
| Hold buffers | 10% of cell area | 3.84% (379.2 um2) | `make hold-area`, run 12 | met |
| SLVT share | 25% of cells | 3.67% | `make vt-share`, run 12 | met |
| Static IR drop per rail | 3% | 0.70% (estimate, typical-only SRAM power) | sign-off ir, run 12 | met |
| LLR feedthrough | exactly 3 cycles | 3 | bench `llr`, run 12 | met |
| Completion to issue of a freed successor | 10 cycles | 10 | bench `latency`, run 12 | met, no margin |
| Sustained dispatch | 1,000 jobs per kcycle | 1,000, least of six windows (five seeds and the heaviest mix), rounded down, backlog drift -1.9 to +0.3 jobs | bench `workload`, run 12 | met |
| Outline | 156.546 x 313.2 um, 49,030 um2 | 49,030.2 um2 | sign-off goals, run 12 | met |
| Utilization | 52% at the start | 50.6% at the start in the frozen outline, 52.7% after the floorplan, 55.1% final | floorplan stage, sign-off placement | below 52%, see weaknesses |
| DRC, LVS, routing | no marker | 0 | sign-off, run 12 | met |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | sign-off coverage, run 12 | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | sign-off mutants, run 12 | met |
| Cells | about 48,000 (estimate), 96,000 placed ceiling | 64,015 synthesized; 77,717 logic cells and 273 ties placed (77,990 as sign-off counts them), besides 7,024 taps and end caps and the fill | sign-off size and placement, `make cell-census`, run 12 | over the estimate, under the ceiling |
| Scan | 16 chains, every chain shifts | 15 x 759 or 760 core, 95 ring | `make scan-shift`, run 12 | met |
| Four-state reset | no unknown control output | none in 628 cycles | `make xcheck`, run 12 | met |

The requirements estimate about 48,000 cells as placed. The synthesized count
is a third over that and the placed count 62% over, even at the smallest
ready-window depth (8). The scoreboard's four forwarding
lookups, the list and record queues and the 128-bit context registers are
larger than estimated (*Narthex-SEQ design plan*, Units), and the layout adds
about 13,500 repair, hold, port and clock buffers. The locked ceiling of
96,000 placed cells is met.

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
- Two margins of the completion queue for two allocations in one cycle (9
  places free and 10 staging entries in use) rest on their derivation only:
  no test reaches them, and changing either by one is not caught.
- Three of the 30 mutants survive, and none changes what the ports show: a
  ring's write enable stuck high (the macro returns the old word, and an entry
  is never read twice), a register response loaded under reset (it is
  rewritten before any use), and a successor index that a list word never
  reaches.
- The starting utilization in the frozen outline is 50.6%, below the 52% at
  which the outline was sized, since the inverting gates of run 10 made the
  netlist smaller.
- Completion to issue is exactly at its bound of 10 cycles.
- The LLR stations are scan flops with inverters (the kit's scan flops have
  only QN). The plan keeps them on the chains, which the requirement that no
  logic be added to the bus may be read against.
- The IR figure feeds the grid at every block pin on the M6 straps, as the
  top level will, so the top's own drop adds to it.
- The GDS reaches up to 33 nm beyond the outline at the north and south edges
  (shapes of the edge rows' cells and vias of the power grid), so a neighbour
  must keep that clearance.
- In the stand-alone shift constraints, 11 ports behind
  `set_max_delay -ignore_clock_latency` read 90 ps (SS) and 150 ps (FF) more
  setup slack than sign-off, because a plain number cannot drop the reference
  arrival.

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
| `bash .ci/run` | continuous integration: the test command, the four-state reset check, the flow through global placement and scan stitch, the floorplan check, equivalence and the early sign-off |
| `make synth`, `make detail`, `make final` | synthesis, placement with repairs, clock tree to GDS |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff/`, and each view read back in a fresh session (*Narthex-SEQ integration notes*, Hand-off) |
| `make picture`, `make cell-census` | pictures of the final layout, and its cells by kind |
| `make signoff` | the whole flow, `signoff run`, the hand-off check, the cell census, the clock report, hold-buffer area, SLVT share, the four-state check and the scan shift simulation |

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
