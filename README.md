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

The picture is the final layout of run 19 with the routing left out, drawn by
`make picture`: ring memories in the north and south bands, the completion
queue and successor lists west of the scoreboard (red) in the centre, the
context memories in two columns by the east engine ports, the ready windows and
issue ports (blue) around them, the three LLR station rows across the block,
and the 40 spare-cell clusters outlined in cyan. `runs/layout_large.png` is the
same view at 800 px, with a legend, and `runs/routing.png` the routing density
by layer.

## Status

**Signed off, release 1.2, commit d11f0ef.** `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of that commit, with an empty build
folder, rebuilt everything from synthesis and ended `SIGNOFF PASS
narthex_seq: 28 passed` with the record written, and every project script
passed on the same layout. `signoff run signoff/narthex_seq.toml --release`
on that build then ended `SIGNOFF PASS narthex_seq: 29 passed` with the record
compared (run 19). The metal-only ECO rehearsal, replayed on that layout, ended
`SIGNOFF PASS narthex_seq-rehearsal: 29 passed` with nothing frozen changed
(run 20). Continuous integration passed in a fresh clone of the same commit. The figures below are those of run 19. The final DEF's sha256 is kept
in `eco/release.sha256`. Later commits add run records and documents, and
move the clock reports' reading of one corner into a shared script, whose
reports on run 19's layout are unchanged byte for byte.
Nothing is open, so there is no `signoff/pending`.

The outline, pins, pin order and LEF abstract are those of release 1.1, and
`make handoff-check` compares them with 1.1's (`handoff/release_1.1`). The RTL
is that of releases 1.0 and 1.1.

Since release 1.1:

- The clock tree is built with the placement regions lifted. The scoreboard's
  region had kept the tree builder's trunk buffer and the scoreboard's leaf
  buffers on its edges, 25 to 40 um from their aim, which raised core skew
  from 41.8 ps (1.0) to 61.4 ps (1.1) at SS. Skew is now 33.5 ps and the
  latest insertion 251.4 ps (run 17, `runs/17-clock-tree.rst`).
- The timing ECO extracts as sign-off does and reads the constraints after the
  parasitics, so the router reads setup and hold within a picosecond of
  sign-off, and it repairs hold to 11 ps and setup to 55 ps.
- The metal-only ECO stage times on sign-off's parasitics, taps the nets with
  the most setup slack, and stops when a change would take a scene's worst
  slack below its floor (`eco/README.rst`). On 1.2 the rehearsal left setup
  and hold where they were (run 20). `eco/timing_stop` shows the new stop and
  `eco/no_spare` the stop on spares.
- The testbench's monitor-order check and its reset-pin moves no longer fail
  a good design, and two directed cases in `tests/cases/` reach both corners
  (run 18).
- The hand-off check compares the LEF abstract, pin files and pin order with
  those of release 1.1.
- For the chip team, the timing views, SPEF, netlist, DEF, GDS and clock report
  are new; the abstract and pin order are unchanged (*Narthex-SEQ integration
  notes*, Release 1.2).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Setup, `func` and `shift`, SS to FF, 5% OCV | 0 ps or more | +55.2 ps (SS, `func`; 1.1: +54.0) | sign-off slack, run 19 | met |
| Hold, both modes, every corner | 0 ps or more | +10.9 ps (FF; 1.1: +9.95) | sign-off slack, run 19 | met |
| Core skew, SRAM clock pins counted | 80 ps | 33.5 ps (SS), 24.1 ps (FF); 1.0: 41.8, 1.1: 61.4 at SS | `make clock-report`, run 19 | met |
| Core insertion at every sink | 350 ps | 251.4 ps (SS, late derate); 1.0: 273.6, 1.1: 290.5 | `make clock-report`, run 19 | met |
| Hold buffers | 10% of cell area | 3.78% (378.8 um2) | `make hold-area`, run 19 | met |
| SLVT share | 25% of cells | 4.65% | `make vt-share`, run 19 | met |
| Static IR drop per rail | 3% | 0.49% (estimate, typical-only SRAM power) | sign-off ir, run 19 | met |
| LLR feedthrough | exactly 3 cycles | 3 | bench `llr`, run 19 | met |
| Completion to issue of a freed successor | 10 cycles | 10 | bench `latency`, run 19 | met, no margin |
| Sustained dispatch | 1,000 jobs per kcycle | 1,000, least of six windows (five seeds and the heaviest mix), rounded down | bench `workload`, run 19 | met |
| Outline | 156.546 x 313.2 um, 49,030 um2 | 49,030.2 um2, core 48,861.1 um2 | sign-off goals, run 19 | met |
| GDS inside the outline | no shape outside the die | none (41 layers) | `make gds-outline-check`, run 19 | met |
| Utilization | 52% at the start | 52.0% at RTL freeze, when the outline was sized and frozen (run 08); 50.6% at the start with the release netlist, 53.1% after the floorplan, 55.6% final | floorplan stage, sign-off placement | met at freeze |
| Spare cells | about 1% of logic cells, a cluster within 27 um of every logic cell | 800 (1.0%) and 80 ties, 110.2 um2; farthest logic cell 24.9 um | `make cell-census`, run 19 | met |
| DRC, LVS, routing | no marker | 0 | sign-off, run 19 | met |
| Coverage | 90% of lines and branches | 99.74% and 99.74% | sign-off coverage, run 19 | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | sign-off mutants, run 19 | met |
| Cells | about 48,000 (estimate), 96,000 placed ceiling | 64,015 synthesized; 77,666 logic cells, 880 spare cells and 273 ties placed (78,819 as sign-off counts them), besides 7,046 taps and end caps and the fill | sign-off size and placement, `make cell-census`, run 19 | over the estimate, under the ceiling |
| Scan | 16 chains, every chain shifts | 15 x 759 or 760 core, 95 ring | `make scan-shift`, run 19 | met |
| Four-state reset | no unknown control output | none in 628 cycles | `make xcheck`, run 19 | met |
| Power (typical, workload) | none | 113.7 mW (estimate) | sign-off power, run 19 | |

The requirements estimate about 48,000 cells as placed. The synthesized count
is a third over that and the placed count 62% over, even at the smallest
ready-window depth (8). The scoreboard's four forwarding
lookups, the list and record queues and the 128-bit context registers are
larger than estimated (*Narthex-SEQ design plan*, Units), and the layout adds
about 15,000 repair, hold, port and clock buffers. The locked ceiling of
96,000 placed cells is met.

## Releases

Each release is named by the commit that its sign-off built. Tags (`v1.0`,
`v1.1`) may be added besides, but a fresh clone does not carry them.

| Release | Commit | Signed off by | Final DEF sha256 |
|---|---|---|---|
| 1.2 | d11f0ef (`d11f0efcb5b3b5c2a836d6821536e31f5adc0f26`) | runs 19 and 20 | `aeed84c8...` (`eco/release.sha256`) |
| 1.1 | 8810743 (`8810743c90ffac689f9030e73aaf159d0061b13f`) | runs 14 to 16 | `c2ad9ab2...` |
| 1.0 | 314f96e (`314f96eeac268e2f5b5d282188243ef8ce644eea`) | runs 12 and 13 | |

An earlier release is rebuilt from its commit in a clone of its own, with an
empty build folder:

```
git clone REPOSITORY narthex-1.1
cd narthex-1.1
git checkout 8810743c90ffac689f9030e73aaf159d0061b13f
make signoff
signoff run signoff/narthex_seq.toml --release
```

For 1.0, check out `314f96eeac268e2f5b5d282188243ef8ce644eea` instead. Each
commit carries its own `signoff/narthex_seq.limits.toml` and the rest of its
sign-off configuration, so its sign-off compares that commit's committed
limits and its own `runs/signoff.csv`, not those of a later release. The
limits file is the same in all three. The shift-mode stand-alone constraints
of 1.0 read up to 245 ps more slack than sign-off at 11 ports and its GDS
reaches 33 nm past the outline, so its hand-off views are replaced by those of
1.1 and later.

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
- Completion to issue is exactly at its bound of 10 cycles.
- The four ring memories of the north band are the latest sinks of the core
  tree (up to 251.4 ps at SS), since their clock pins lie 70 to 100 um from
  any leaf buffer. Feeding them from a net one level up, with the buffer at the
  pin or beside the leaf's driver, made the skew worse (run 17).
- Even on sign-off's parasitics and Liberty, with one corner loaded, about 80
  hold ends (mostly ring inputs) read up to 7.65 ps harsher in the router than
  at sign-off. The cause is not found; the router is the harsher side.
- The LLR stations are scan flops with inverters (the kit's scan flops have
  only QN). The plan keeps them on the chains, which the requirement that no
  logic be added to the bus may be read against.
- The IR figure feeds the grid at every block pin on the M6 straps, as the
  top level will, so the top's own drop adds to it.
- A spare register that an ECO uses is on no scan chain until the next
  base-layer release.
- The ECO stage finds the changed logic by simulating both netlists on random
  patterns, so it can miss a change that shows only under rare conditions; the
  equivalence check of the variant's sign-off is the proof.
- The ECO stage isolates a slow tap with a spare inverter, reading the
  complement, and not with a buffer: each cluster has one BUFx4, often too far
  from the driver to isolate anything. A complement tap takes one
  more spare inverter than the patch itself needs.
- The ECO stage does not measure the port budgets again after its edit, and
  at some ports it reads up to 10 ps (setup) and 25 ps (hold) less slack than
  sign-off, so it could stop a change that sign-off would pass. Its hold floor
  of 5 ps is a judgment, below the release's 10 ps. The stop on timing is shown
  on a combinational loop-back (`eco/timing_stop`), not on a tap's cost alone,
  since no tap in the rehearsals cost more than 32 ps.
- The directed cases keep the FFT port idle, because a variant's sign-off runs
  them with the unpatched model, which rejects bit 108 on an FFT transfer. The
  pulse timing of `reset_edges` follows the two clock periods that sign-off
  applies. The rehearsal's parity steps still run inside `core_reset` in the
  variant, since the main bench has its twelve runs.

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
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff/`, and each view read back in a fresh session, with the abstract and pin order compared with release 1.1's (*Narthex-SEQ integration notes*, Hand-off) |
| `make picture`, `make cell-census` | pictures of the final layout, and its cells by kind |
| `make clock-report`, `make clock-paths` | clock insertion by sink group at both corners, and every sink's clock path with the tree by level (`PATHS="LABEL FILE"` sets another build's paths beside it) |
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
