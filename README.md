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

<img src="runs/layout.png" width="160" alt="Routed layout of narthex_seq">

The picture is the routed layout of run 08, drawn by `make picture`
(`flow/picture.tcl`): ring memories in the north and south bands, the completion
queue and successor lists west of centre, the scoreboard region in the centre,
and the context memories in two columns by the east engine ports.

## Status

**Signed off.** The whole sign-off of run 08 (RTL at commit 5137fd8, flow at
feaafee) ended `SIGNOFF PASS narthex_seq: 28 passed`, and the project's own
checks passed on the same layout. `make signoff` in a fresh clone of commit
986929a rebuilt everything from synthesis and gave `SIGNOFF PASS narthex_seq: 29
passed`, with its figures within 2% of `runs/signoff.csv`. The block is flat, so its sign-off timing is
also its flat timing. RTL freeze is declared at commit 5137fd8: at freeze the
2:1 outline at 52% starting utilization is 156.546 x 313.2 um, 49,030 um2.
`signoff/pending` holds no row of the sign-off command, because nothing fails,
and one row of the project's own for the cell estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, `func` and `shift`, SS to FF, 5% OCV | 0 ps or more | +33.7 ps (SS, `func`) | sign-off slack, run 08 | met |
| Hold, both modes, every corner | 0 ps or more | +10.1 ps (FF) | sign-off slack, run 08 | met |
| Core skew, SRAM clock pins counted | 80 ps | 39.2 ps (SS), 34.3 ps (FF) | `make clock-report`, run 08 | met |
| Core insertion at every sink | 350 ps | 257.9 ps (SS, late derate) | `make clock-report`, run 08 | met |
| Hold buffers | 10% of cell area | 3.64% (383.2 um2) | `make hold-area`, run 08 | met |
| SLVT share | 25% of cells | 5.27% | `make vt-share`, run 08 | met |
| Static IR drop per rail | 3% | 0.87% | sign-off ir, run 08 | met |
| LLR feedthrough | exactly 3 cycles | 3 | bench `llr`, run 08 | met |
| Completion to issue of a freed successor | 10 cycles | 10 | bench `latency`, run 08 | met, no margin |
| Sustained dispatch | 1,000 jobs per kcycle | 1,000 (49,997 in 50,000 cycles) | bench `workload`, run 08 | met, little margin |
| DRC, LVS, routing | no marker | 0 | sign-off, run 08 | met |
| Coverage | 90% of lines and branches | 99.7% and 99.7% | sign-off coverage, run 08 | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | sign-off mutants, run 08 | met |
| Cells | about 48,000 (estimate), 96,000 ceiling | 64,768 synthesized, 79,111 placed | sign-off size and placement, run 08 | over the estimate |
| Utilization | 52% at the start | 54% after the floorplan, 56.4% final | floorplan stage, sign-off placement | met |
| Scan | 16 chains, every chain shifts | 15 x 736 or 737 core, 95 ring | `make scan-shift`, run 08 | met |
| Four-state reset | no unknown control output | none in 628 cycles | `make xcheck`, run 08 | met |

The cell count is about a third over the plan's estimate even at the
smallest ready-window depth (8): almost every QN-only scan flop of the kit
carries an inverter, the scoreboard's forwarding lookups are large, and the
throughput goal needed record reservations and an earlier monitor release
(runs 01, 04 and 05).

## Known weaknesses

- The dispatch goal is met by 22 jobs in the 50,000-cycle window, and other
  seeds of the same workload give 995 to 999. Allocation runs at exactly the
  input rate, so a burst of monitor saturation is never caught up (run 05). A
  probe at the plan's heaviest successor mix (a quarter of the jobs leaves,
  the rest with one or three successors) gave 978, though its traffic named
  only 0.31 successors per job, so that figure is inconclusive.
- The completion-to-issue latency is exactly at its bound of 10 cycles.
- Hold at the fast corner is 10 ps, and the LLR inputs took 150.9 um2 of hold
  buffers against the plan's 160 um2 for that group.
- The IR figure feeds the grid at every block pin on the M6 straps, as the
  top level will, so the top's own drop adds to it.
- The context write buffer with forwarding is written twice, in
  `issue_port` and `ready_window`.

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
| `make handoff` | GDS, LEF abstract, netlist, SPEF, SDC by mode, Liberty models (SS, FF) and pin order in `build/handoff/` |
| `make signoff` | the whole flow, `signoff run`, the clock report, hold-buffer area, SLVT share, the four-state check and the scan shift simulation |

Every stage runs on 8 threads (`THREADS` in the Makefile) and repeats exactly
at that count. A stage reruns when the content of its inputs changes.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and the derived
  sizes and margins.
- `doc/interface.rst`: ports, formats, states, registers and resets, enough to
  verify from.
- `doc/integration.rst`: notes for the chip team.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
