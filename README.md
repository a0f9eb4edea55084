# Narthex-SEQ

Narthex-SEQ is the NR slot job sequencer of our 5G handset modem. The L1 control
processor pushes 128-bit job descriptors into eight rings, one per engine class
(FFT, channel estimation, MIMO detection, LDPC) and direction. The block gives
each job one of 512 slots, counts down its predecessors in a scoreboard, and
issues ready jobs earliest deadline first to four engine ports. Sixteen deadline
monitors abort late jobs, and completions and aborts release successors and are
reported through a completion queue. Configuration travels on a register ring,
and the MIMO detector's 257-bit LLR bus passes through the block in exactly three
core cycles. It is one flat ASAP7 block with 20 SRAM macros, sold in two speed
grades from one layout: 850 MHz and 950 MHz.

<img src="runs/layout.png" width="240" alt="Final layout of narthex_seq, cells coloured by unit, spare clusters outlined">

The picture is the final layout of run 24 (release 1.3) with the routing left out, drawn by
`make picture`: ring memories in the north and south bands, the completion
queue and successor lists west of the scoreboard (red) in the centre, the
context memories in two columns by the east engine ports, the ready windows and
issue ports (blue) around them, the three LLR station rows across the block,
and the 40 spare-cell clusters outlined in cyan. `runs/layout_large.png` is the
same view at 800 px, with a legend, and `runs/routing.png` the routing density
by layer.

## Status

**Signed off, release 1.3, commit f2caef4, at two speed grades.** One layout,
closed at 950 MHz, is signed off twice from the same database: as
`narthex_seq` at 850 MHz (1,176 ps) and as `narthex_seq_950` at 950 MHz
(1,052 ps). `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit
a6c1b9b, with an empty build folder, rebuilt everything from synthesis and
ended

```
SIGNOFF PASS narthex_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS narthex_seq_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

with the record written for both names, and every project script passed on
the same layout but one session of the hand-off check: in shift mode at FF,
one port read 0.0098 ps more slack at 9.4 ns than under the committed
constraints, a step of the timer's single precision. Commit f2caef4 lets the
check allow for that precision (one part per million of the slack), and
`make handoff-check` at f2caef4 then passed all 15 sessions on the same
build; the check still fails the 850 MHz file against the 950 MHz
constraints (1,279 ports). f2caef4 changes nothing that synthesis, the layout
or sign-off reads, so the sign-offs of a6c1b9b stand for it (run 24).
`signoff run ... --release` then passed for both names on that build:

```
SIGNOFF PASS narthex_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS narthex_seq_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The metal-only ECO rehearsal, replayed on that layout, was signed off as a
variant of each grade, `SIGNOFF PASS narthex_seq-rehearsal: 29 passed` and
`SIGNOFF PASS narthex_seq_950-rehearsal: 29 passed`, with nothing frozen changed (run 25). Continuous integration, which
runs the flow at the 950 MHz constraints and the early sign-off of both
names, passed in a fresh clone of commit 14f62ec (f2caef4 and a change of
`scripts/ir_compare.py`, which nothing in CI or sign-off runs) with an empty
`HOME`: `ci: 8 passed, 0 failed` in 15 minutes (run 24). The figures below
are those of run 24. The final DEF's sha256 is kept in `eco/release.sha256` (`ff6f30d5...`).
Later commits add run records and documents only. Nothing is open, so there
is no `signoff/pending`.

The outline, pins, pin order, LEF abstract and spare cells are those of
release 1.1, and `make handoff-check` compares the abstract and pin files
with 1.1's (`handoff/release_1.1`). The RTL is that of releases 1.0 to 1.2.

Since release 1.2:

- A second speed grade at 950 MHz, with its own functional constraints
  (`constraints/func_950.sdc`), sign-off modes
  (`signoff/narthex_seq.grade950.toml`) and configurations
  (`signoff/narthex_seq_950.toml`, `signoff/narthex_seq_950_eco.toml`). The
  port budgets keep their shares of the period (45%, 40%, 50%), and every
  bound of one core period and the scan ports' half period move with the
  grade. The workload run that gives power at 950 MHz runs at that period.
- The released 1.2 layout, timed at 950 MHz, missed at 157 endpoints by up to
  63.8 ps (run 21, table below). The flow now synthesizes and lays out at
  950 MHz. Placement, sizing and Vt closed every class, so no register was
  added and the RTL stands: the repairs may now size the AOI and OAI gates of
  xp sizes and swap them to SLVT, hold repair keeps the setup margin so that
  its buffers leave the long branches of port paths, and every input port
  keeps its buffer through the repairs (run 23).
- The timing ECO repairs setup to 53 ps, derived from the ECO stage's floor
  of 10 ps and the costliest tap measured on a net under 100 ps, 42.9 ps
  (`eco/README.rst`, run 23), against 55 ps carried over from 1.1 before.
- The metal-only stage times on the 950 MHz constraints, reports the cost of
  every tap, and lists every net whose wiring changed from the two DEFs; the
  extra net that sign-off counted in run 20 was a via that the router moved
  on a net the stage had left alone.
- `make signoff` signs off both names, and `make signoff-release` gives both
  the release run. The hand-off constraints are written for each grade and
  checked against that grade's constraints; one Liberty model per mode and
  corner serves both grades, checked arc by arc (*Narthex-SEQ integration
  notes*, Release 1.3).
- Power at 950 MHz is 126.9 mW, 11.6% above the 113.8 mW at 850 MHz on the
  same layout. Against release 1.2 the 850 MHz part draws 0.06 mW more
  (113.79 against 113.73 mW), with 0.06 mW more leakage and SLVT at 13.02% of
  the cells against 4.65% (table below and run 22).

The first measurement, release 1.2 timed at 950 MHz by class (run 21, SS,
`func`, failing endpoints):

| Class | Count | Worst (ps) | Worst path |
|---|---|---|---|
| Port paths | 10 | -6.8 | `cpl_mimo_valid` to `u_queue.promised[8]` |
| Macro read paths | 3 | -50.0 | list macro `rd_out[54]` to `u_queue.cpl_room[3]` |
| Macro inputs | 9 | -39.5 | `u_monitors.slot[80]` to a list macro's address |
| Deadline comparisons | 0 | (+4.4 worst) | |
| Scoreboard lookups | 8 | -39.7 | `release_slot[3]` to `alloc_ready_valid[0]` |
| Release arbitration | 123 | -34.5 | `u_monitors.slot[80]` to `u_release.stage_word[4]` |
| Ready windows | 4 | -63.8 | window refill pointer to `mask_nonempty` |

Targets against the measured figures of run 24, at both grades where the
grade matters. The figures of release 1.2 (run 19) stand after the semicolon.

| Target | Limit | 850 MHz (`narthex_seq`) | 950 MHz (`narthex_seq_950`) | Source | State |
|---|---|---|---|---|---|
| Setup, `func` and `shift`, SS to FF, 5% OCV | 0 ps or more | +90.8 ps (SS, `func`); 1.2: +55.2 | +28.8 ps (SS, `func`); 1.2 layout: -63.8 (run 21) | sign-off slack, run 24 | met |
| Hold, both modes, every corner | 0 ps or more | +11.2 ps (FF); 1.2: +10.9 | +11.2 ps (FF) | sign-off slack, run 24 | met |
| Core skew, SRAM clock pins counted | 80 ps | 33.1 ps (SS), 22.9 ps (FF); 1.2: 33.5 at SS | the same tree | `make clock-report`, run 24 | met |
| Core insertion at every sink | 350 ps | 177.6 to 241.5 ps (SS, late derate); 1.2: 251.4 | the same tree | `make clock-report`, run 24 | met |
| Port registers' arrival | within 30 ps of the mean | 13.3 ps at worst (SS), none of 2,530 port registers over | the same tree | sign-off clocks (port skew), run 24 | met |
| Hold buffers | 10% of cell area | 3.83% (383.4 um2); 1.2: 3.78% | the same layout | `make hold-area`, run 24 | met |
| SLVT share | 25% of cells | 13.02%; 1.2: 4.65% | the same layout | `make vt-share`, run 24 | met |
| Static IR drop per rail | 3% | 0.52% (estimate, typical-only SRAM power); 1.2: 0.49% | 0.58% (VDD 4.08 mV) | sign-off ir, run 24 | met |
| LLR feedthrough | exactly 3 cycles | 3 | 3 | bench `llr`, run 24 | met |
| Completion to issue of a freed successor | 10 cycles | 10 | 10 | bench `latency`, run 24 | met, no margin |
| Sustained dispatch | 1,000 jobs per kcycle | 1,000, least of six windows (five seeds and the heaviest mix), rounded down | 1,000 | bench `workload`, run 24 | met |
| Outline | 156.546 x 313.2 um, 49,030 um2 | 49,030.2 um2, core 48,861.1 um2 | the same | sign-off goals, run 24 | met |
| GDS inside the outline | no shape outside the die | none (41 layers) | the same | `make gds-outline-check`, run 24 | met |
| Utilization | 52% at the start | 52.0% at RTL freeze, when the outline was sized and frozen (run 08); 55.6% final | the same | floorplan stage, sign-off placement | met at freeze |
| Spare cells | about 1% of logic cells, a cluster within 27 um of every logic cell | 800 (1.0%) and 80 ties, 110.2 um2; farthest logic cell 24.9 um | the same | `make cell-census`, run 24 | met |
| DRC, LVS, routing | no marker | 0 | 0 | sign-off, run 24 | met |
| Coverage | 90% of lines and branches | 99.74% and 99.74% | the same | sign-off coverage, run 24 | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | sign-off mutants, run 24 | met |
| Cells | about 48,000 (estimate), 96,000 placed ceiling | 64,457 synthesized; 78,564 logic cells, 880 spare cells and 272 ties placed (79,716 as sign-off counts them), besides 7,046 taps and end caps and the fill | the same | sign-off size and placement, `make cell-census`, run 24 | over the estimate, under the ceiling |
| Scan | 16 chains, every chain shifts | 15 x 759 or 760 core, 95 ring | the same | `make scan-shift`, run 24 | met |
| Four-state reset | no unknown control output | none in 628 cycles | the same | `make xcheck`, run 24 | met |
| Power (typical, workload) | none | 113.8 mW (estimate); 1.2: 113.7 | 126.9 mW (estimate) | sign-off power, run 24 | |
| Leakage (typical) | none | 2.76 mW; 1.2: 2.70 | 2.76 mW | sign-off power, run 24 | |

The two grades share one layout, so the figures of the layout (tree, cells,
area, SLVT, spares, scan) are the same for both. Power at 950 MHz is higher
by the clock ratio on the switching and internal power and on the macros'
power; leakage does not change with the clock. Against release 1.2 the
850 MHz part draws the same power within 0.1% and 2% more leakage at the
typical corner that the power check reads, with 2.8 times the SLVT cells;
leakage at SS, where SLVT costs most, was not measured.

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

| Release | Commit | Grades | Signed off by | Final DEF sha256 |
|---|---|---|---|---|
| 1.3 | f2caef4 (`f2caef4a6989f4e4d3d1c232c9fce6e6fdc22fc4`) | 850 and 950 MHz | runs 24 and 25 | `ff6f30d5...` (`eco/release.sha256`) |
| 1.2 | d11f0ef (`d11f0efcb5b3b5c2a836d6821536e31f5adc0f26`) | 850 MHz | runs 19 and 20 | `aeed84c8...` |
| 1.1 | 8810743 (`8810743c90ffac689f9030e73aaf159d0061b13f`) | 850 MHz | runs 14 to 16 | `c2ad9ab2...` |
| 1.0 | 314f96e (`314f96eeac268e2f5b5d282188243ef8ce644eea`) | 850 MHz | runs 12 and 13 | |

An earlier release is rebuilt from its commit in a clone of its own, with an
empty build folder. Release 1.2, the last at 850 MHz alone:

```
git clone REPOSITORY narthex-1.2
cd narthex-1.2
git checkout d11f0efcb5b3b5c2a836d6821536e31f5adc0f26
make signoff
signoff run signoff/narthex_seq.toml --release
```

Its flow closes the layout at 850 MHz and its `make signoff` signs off only
`narthex_seq`; its final DEF has the sha256 `aeed84c8...` that its own
`eco/release.sha256` holds. For 1.1 or 1.0, check out
`8810743c90ffac689f9030e73aaf159d0061b13f` or
`314f96eeac268e2f5b5d282188243ef8ce644eea` instead. Each commit carries its
own `signoff/narthex_seq.limits.toml` and the rest of its sign-off
configuration, so its sign-off compares that commit's committed limits and
its own `runs/signoff.csv`, not those of a later release. The limits file of
`narthex_seq` is the same in all four. The shift-mode stand-alone constraints
of 1.0 read up to 245 ps more slack than sign-off at 11 ports and its GDS
reaches 33 nm past the outline, so its hand-off views are replaced by those of
1.1 and later. A 1.2 part is not a 950 MHz part: only the layout of 1.3 is
signed off at that grade.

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
- In release 1.2 the four ring memories of the north band were the latest
  sinks of the core tree (251.4 ps at SS), since their clock pins lie 70 to
  100 um from any leaf buffer; feeding them from a net one level up made the
  skew worse (run 17). In 1.3 they reach 232.6 ps, and the latest sink is a
  monitor register (`u_monitors.deadline[116]`, 241.5 ps).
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
  on a combinational loop-back (`eco/timing_stop`), not on a tap's cost alone;
  the costliest tap measured took 75.5 ps of a net's setup slack (on 1.2 at
  850 MHz), and 40.8 ps on 1.3 at 950 MHz (run 25).
- At 950 MHz, 54 endpoints end under the timing ECO's 53 ps setup margin at
  sign-off (run 24): 50 completion port paths, down to +28.8 ps (+28.3 ps in
  the router), whose cells are already SLVT, and four scoreboard lookups from
  `u_release.release_slot` into `u_scoreboard.write_word` (+40.2 to
  +47.7 ps), which the repair did not bring up to the margin. A metal-only
  change whose only tap lies on one of those nets, below 100 ps, stops at the
  stage's floor and needs a layout run.
- Closing at 950 MHz raised the SLVT share from 4.65% to 13.02% of the cells.
  The 850 MHz part is the same layout, so it carries that leakage too.
- The bench runs the core clock at the design's 1,176 ps for both names; only
  the workload run that gives power at 950 MHz runs at 1,052 ps. The bench is
  cycle-based with no cell delays, so its verdicts do not depend on the period
  beyond the reset pulse timing.
- The margin of 53 ps rests on one rehearsal's taps, the only one replayed at
  950 MHz; a net with less slack than any tap measured so far could cost more.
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
| `bash .ci/run` | continuous integration: the test command, the four-state reset check, the flow through global placement and scan stitch at the 950 MHz constraints, the floorplan check, equivalence, the early sign-off of both names and the staging proof |
| `make synth`, `make detail`, `make final` | synthesis, placement with repairs, clock tree to GDS, all at the 950 MHz constraints |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff/`, and each view read back in a fresh session, with the abstract and pin order compared with release 1.1's (*Narthex-SEQ integration notes*, Hand-off) |
| `make picture`, `make cell-census` | pictures of the final layout, and its cells by kind |
| `make clock-report`, `make clock-paths` | clock insertion by sink group at both corners, and every sink's clock path with the tree by level (`PATHS="LABEL FILE"` sets another build's paths beside it) |
| `make signoff` | the whole flow, `signoff run` of `narthex_seq` and `narthex_seq_950` on the one layout, the hand-off check at both grades, the cell census, the GDS outline check, the clock report, hold-buffer area, SLVT share, the four-state check and the scan shift simulation |
| `make signoff-release` | `signoff run ... --release` of both names on the built layout |
| `make early` | the early sign-off of both names on the placed layout |
| `make metal-eco ECO=NAME`, `make metal-eco-equiv ECO=NAME` | a metal-only change of the released layout into `build/eco/NAME` (`eco/README.rst`), and its equivalence with the changed RTL |
| `signoff run signoff/narthex_seq_eco.toml -D eco=NAME`, `signoff run signoff/narthex_seq_950_eco.toml -D eco=NAME` | sign-off of that variant at 850 or 950 MHz, frozen against the release |
| `make formal` | the proof of the completion queue's staging bound (also in CI) |

Every stage runs on 8 threads (`THREADS` in the Makefile) and repeats exactly
at that count. A stage reruns when the content of its inputs changes. The
workload run of the bench simulates 313,000 cycles and runs in CI and in
`make signoff` alike.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, the two speed
  grades and the derived sizes and margins.
- `doc/interface.rst`: ports, formats, states, registers and resets, enough to
  verify from.
- `doc/integration.rst`: notes for the chip team, with the hand-off views.
- `doc/design_review.rst`: the review findings and the runs that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
