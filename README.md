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

The picture is the final layout of run 28 (release 1.4) with the routing left out, drawn by
`make picture`: ring memories in the north and south bands, the completion
queue and successor lists west of the scoreboard (red) in the centre, the
context memories in two columns by the east engine ports, the ready windows and
issue ports (blue) around them, the three LLR station rows across the block,
and the 40 spare-cell clusters outlined in cyan. `runs/layout_large.png` is the
same view at 800 px, with a legend, and `runs/routing.png` the routing density
by layer.

## Status

**Release 1.4 (commit 7821878) is still the release. The second round of
the leakage work, toward release 1.5, is on this branch and is not signed
off.** The recovery stage now reads every rule in timing sessions of one
corner each, opened as sign-off opens them, in the open timer, which reads
release 1.4's endpoints exactly as sign-off does at both grades and corners
(run 30). The layout that `make` builds from this commit differs from
1.4's after the timing ECO: its best recovery so far (run 30, attempt g)
leaks 1,396.4 uW at SS, more than 1.4's 1,189.7 uW, so it is no release
candidate. Six SRAM reads stay under the new 80 ps SRAM floor, which
flavour changes cannot reach (`sram_floor` in `signoff/pending`). Release
1.4 is built from its own commit (see Releases).

The rest of this section describes release 1.4.

**Signed off, release 1.4, commit 7821878, at two speed grades; its leakage
goal is missed and open.** One layout, closed at 950 MHz, is signed off twice
from the same database: as `narthex_seq` at 850 MHz (1,176 ps) and as
`narthex_seq_950` at 950 MHz (1,052 ps). `make signoff` ran in a fresh clone
of commit 0542cff with an empty build folder: it rebuilt everything from
synthesis, with the leakage recovery after the timing ECO, and wrote the
hand-off views, but its two sign-off runs stopped at once, since it was given
`--record` and `--release` together, which sign-off refuses in one run. The
sign-offs were then run on that build one name at a time, as `make signoff`
runs them, with `--record` (run 28):

```
SIGNOFF PASS narthex_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS narthex_seq_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

`signoff run ... --release` then passed for both names on the same build:

```
SIGNOFF PASS narthex_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS narthex_seq_950: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

Three project scripts failed at 0542cff for faults of the
scripts (the hold-area bar read at a precision finer than it is given, the
boundary check on the RVT implant layers of the abstract, the scan check's
cell models without RVT); commits dbbc770 to 7821878 mend them, and every
project script then passed on the same build: the hand-off check's 15
sessions, the cell census, the GDS outline, the clock report, hold-buffer
area, SLVT share, the leakage measurement (goal open, listed), the margin
check, the four-state check and the scan shift. The metal-only ECO
rehearsal, replayed on that layout, was signed off as a variant of each
grade, `SIGNOFF PASS narthex_seq-rehearsal: 29 passed` and `SIGNOFF PASS narthex_seq_950-rehearsal: 29 passed`, with nothing frozen changed (run 29). Continuous integration, which runs the flow through placement at the 950 MHz constraints and the early sign-off of both names, passed in a fresh clone of commit a5a29f4 (7821878 and the records) with an empty `HOME`: `ci: 8 passed, 0 failed` in 15 minutes. The final DEF's sha256 is kept in
`eco/release.sha256` (`2270090a...`).

`signoff/pending` lists one row of the project's own, `leakage_goal`: the
standard cells leak 1,189.7 uW at SS, 100 C, 76.1% of release 1.3's
1,563.5 uW, against the goal of half (runs 26 to 28). Release 1.4 goes out
with it open, since both names pass every sign-off check, its leakage at SS is
below release 1.3's, and no margin of the timing ECO was given away (`make
margin-check`). Release 1.4 is commit 7821878 because the three project
scripts were mended there; between 0542cff and 7821878 nothing that
synthesis, the layout or sign-off reads changed (the release checksum, the
libraries of equivalence and cell models, two check scripts and two filler
models).

The RTL, outline, pins, pin order, floorplan, macro placement, power grid and
spare cells are those of release 1.3 (the RTL that of releases 1.0 to 1.3),
and `make handoff-check` compares the abstract and pin files with release
1.1's (`handoff/release_1.1`). The abstract differs from 1.3's in two
obstructions: RVTN and RVTP over the whole outline, the implants of the RVT
cells, beside the LVTN, LVTP, SLVTN and SLVTP ones; the check notes them,
and fails any other change of the abstract.

Since release 1.3:

- Leakage is measured (`make leakage`, `scripts/leakage.py`): each cell's
  state-independent leakage from the kit's Liberty at SS, TT and FF, by
  flavour, cell group and slack band, with the SRAMs apart as an estimate.
  Releases 1.2, 1.3 and 1.4 are summed by the same script (runs 26 and 28).
- A recovery stage after the timing ECO (`flow/recover.tcl`) moves cells with
  slack to spare to a higher threshold: SLVT to LVT, then LVT to RVT. A
  flavour keeps the cell's footprint, so no cell or wire moves for it.
  Registers, the clock tree, and every cell in the fan-in of a port path or an
  SRAM path keep their cells, so the clock tree, its insertion and skew are
  those of release 1.3. The stages up to the timing ECO read LVT and SLVT
  alone, and their layout is release 1.3's (the ECO stage's DEF is equal).
- The recovery keeps the timing ECO's 53 ps for nets driven in LVT or SLVT,
  and 64 ps through every RVT cell: the 42.9 ps tap that set the 53 ps had
  an LVT driver, so it costs 54 ps at RVT drive (*Narthex-SEQ design plan*,
  Leakage recovery). The 54 endpoints under 53 ps in release 1.3 get no
  worse, every SRAM pin keeps its release 1.3 slack at SS and FF, and hold
  keeps 11 ps. `make margin-check` holds the final layout to these rules
  against release 1.3's table (`handoff/release_1.3/margins.csv`).
- The hold-area check also bars release 1.3's 383.4 um2, and the SLVT check
  release 1.3's 13.02%. The settings name the clock tree's flavour and the
  registers' flavours at entry, and the CI floorplan check holds them.
- Repairs in LVT before SLVT, and recoveries that moved registers and clock
  buffers, were tried and dropped because they broke margins (run 27).
- The fill takes the kit's RVT fillers, equivalence checks read the RVT
  Liberty, and the modes expect the timer's note on the kit's extra XOR and
  XNOR arcs at the fast RVT corner.

Leakage and power against releases 1.2 and 1.3 (the cells by `make leakage`,
the typical figures by sign-off's power check at each grade):

| Figure | 1.2 (850 MHz) | 1.3 | 1.4 | Runs |
|---|---|---|---|---|
| Standard cells at SS, 100 C | 1,172.6 uW | 1,563.5 uW | 1,189.7 uW (76.1% of 1.3) | 26, 26, 28 |
| Standard cells at TT | 142.3 uW | 211.4 uW | 160.4 uW | 26, 26, 28 |
| Standard cells at FF | 83.1 uW | 128.2 uW | 97.9 uW | 26, 26, 28 |
| SRAMs (typical model, every corner) | 2,578 uW | 2,578 uW | 2,578 uW (estimate) | 26, 28 |
| RVT / LVT / SLVT cells | 0 / 95.35 / 4.65% | 0 / 86.98 / 13.02% | 38.85 / 51.97 / 9.18% | 26, 26, 28 |
| Leakage, sign-off power (typical) | 2.70 mW | 2.76 mW | 2.71 mW | 19, 24, 28 |
| Power at 850 MHz (typical, workload) | 113.73 mW | 113.79 mW | 113.57 mW | 19, 24, 28 |
| Power at 950 MHz | | 126.94 mW | 126.71 mW | 24, 28 |

The first measurement, release 1.3 by worst setup slack through each cell at
950 MHz, SS (run 26; leakage at SS in uW, cells):

| Slack band | LVT | SLVT |
|---|---|---|
| under 53 ps | 2.7 (183) | 87.2 (873) |
| 53 to 74 ps | 9.5 (802) | 167.1 (2,281) |
| 74 to 100 ps | 29.4 (2,879) | 146.2 (2,202) |
| 100 to 150 ps | 74.2 (6,853) | 192.0 (2,758) |
| 150 ps and more | 594.6 (57,043) | 221.7 (2,263) |
| not timed | 39.0 (1,577) | 0.1 (2) |

Targets against the measured figures of run 28, at both grades where the
grade matters. The figures of release 1.3 (run 24) stand after the semicolon.

| Target | Limit | 850 MHz (`narthex_seq`) | 950 MHz (`narthex_seq_950`) | Source | State |
|---|---|---|---|---|---|
| Setup, `func` and `shift`, SS to FF, 5% OCV | 0 ps or more | +90.8 ps (SS, `func`); 1.3: +90.8 | +28.8 ps (SS, `func`); 1.3: +28.8 | sign-off slack, run 28 | met |
| Hold, both modes, every corner | 0 ps or more | +11.1 ps (FF); 1.3: +11.2 | +11.1 ps (FF); 1.3: +11.2 | sign-off slack, run 28 | met |
| Timing ECO margins against 1.3 | 53 ps (LVT, SLVT drivers), 64 ps through RVT cells, the 54 endpoints under 53 ps and every SRAM pin no worse, hold 11 ps | 54 under 53 ps (1.3: 54), worst +28.3 ps (1.3: +28.3), SRAM pins no worse at SS and FF, 30,972 RVT cells at 64 ps or more, hold +11.10 ps | the same layout | `make margin-check` (950 MHz, hand-off parasitics), run 28 | met |
| Standard-cell leakage at SS, 100 C | half of 1.3's, 781.8 uW | 1,189.7 uW, 76.1% of 1.3's 1,563.5 uW | the same | `make leakage`, run 28 | missed, pending |
| Core skew, SRAM clock pins counted | 80 ps | 33.1 ps (SS), 22.9 ps (FF); 1.3: the same tree and figures | the same tree | `make clock-report`, run 28 | met |
| Core insertion at every sink | 350 ps | 177.6 to 241.5 ps (SS, late derate); 1.3: the same | the same tree | `make clock-report`, run 28 | met |
| Port registers' arrival | within 30 ps of the mean | 13.3 ps at worst (SS), none of 2,530 port registers over; 1.3: the same | the same tree | sign-off clocks (port skew), run 28 | met |
| Hold buffers | 10% of cell area, and 1.3's 383.4 um2 | 3.83% (383.439 um2, release 1.3's buffers, 5,402 of them in their flavours after the recovery) | the same layout | `make hold-area`, run 28 | met |
| SLVT share | 25% of cells, and 1.3's 13.02% | 9.18% (7,319 of 79,716 cells); RVT 38.85%, LVT 51.97%; 1.3: 13.02% SLVT | the same layout | `make vt-share`, run 28 | met |
| Static IR drop per rail | 3% | 0.52% (estimate, typical-only SRAM power); 1.3: 0.52% | 0.58% (VDD 4.08 mV); 1.3: 0.58% | sign-off ir, run 28 | met |
| LLR feedthrough | exactly 3 cycles | 3 | 3 | bench `llr`, run 28 | met |
| Completion to issue of a freed successor | 10 cycles | 10 | 10 | bench `latency`, run 28 | met, no margin |
| Sustained dispatch | 1,000 jobs per kcycle | 1,000, least of six windows (five seeds and the heaviest mix), rounded down | 1,000 | bench `workload`, run 28 | met |
| Outline | 156.546 x 313.2 um, 49,030 um2 | 49,030.2 um2, core 48,861.1 um2 | the same | sign-off goals, run 28 | met |
| GDS inside the outline | no shape outside the die | none (41 layers) | the same | `make gds-outline-check`, run 28 | met |
| Spare cells | about 1% of logic cells, a cluster within 27 um of every logic cell | 800 (1.0%) and 80 ties, 110.2 um2, release 1.3's cells; farthest logic cell 24.9 um | the same | `make cell-census`, run 28 | met |
| DRC, LVS, routing | no marker | 0 | 0 | sign-off, run 28 | met |
| Coverage | 90% of lines and branches | 99.74% and 99.74% | the same | sign-off coverage, run 28 | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | sign-off mutants, run 28 | met |
| Cells | about 48,000 (estimate), 96,000 placed ceiling | 64,457 synthesized; 78,564 logic cells, 880 spare cells and 272 ties placed (79,716 as sign-off counts them), besides 7,046 taps and end caps and the fill | the same | sign-off size and placement, `make cell-census`, run 28 | over the estimate, under the ceiling |
| Scan | 16 chains, every chain shifts | 15 x 759 or 760 core, 95 ring | the same | `make scan-shift`, run 28 | met |
| Four-state reset | no unknown control output | none in 628 cycles | the same | `make xcheck`, run 28 | met |
| Power (typical, workload) | none | 113.57 mW (estimate); 1.3: 113.8 | 126.71 mW (estimate); 1.3: 126.9 | sign-off power, run 28 | |
| Leakage (typical, sign-off) | none | 2.71 mW; 1.3: 2.76 | the same | sign-off power, run 28 | |

The two grades share one layout, so the figures of the layout (tree, cells,
area, flavours, spares, scan) are the same for both. Leakage does not change
with the clock.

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
| 1.4 | 7821878 (`7821878e24f01bb6dd22e25306f433646c636771`), layout of 0542cff | 850 and 950 MHz | runs 28 and 29 | `2270090a...` (`eco/release.sha256`) |
| 1.3 | f2caef4 (`f2caef4a6989f4e4d3d1c232c9fce6e6fdc22fc4`) | 850 and 950 MHz | runs 24 and 25 | `ff6f30d5...` |
| 1.2 | d11f0ef (`d11f0efcb5b3b5c2a836d6821536e31f5adc0f26`) | 850 MHz | runs 19 and 20 | `aeed84c8...` |
| 1.1 | 8810743 (`8810743c90ffac689f9030e73aaf159d0061b13f`) | 850 MHz | runs 14 to 16 | `c2ad9ab2...` |
| 1.0 | 314f96e (`314f96eeac268e2f5b5d282188243ef8ce644eea`) | 850 MHz | runs 12 and 13 | |

An earlier release is rebuilt from its commit in a clone of its own, with an
empty build folder. Release 1.4, the current one, is built from commit
`7821878e24f01bb6dd22e25306f433646c636771` with the same commands as 1.3
below, and its final DEF has the sha256 `2270090a...` of its
`eco/release.sha256`. Release 1.3, the last without the leakage recovery:

```
git clone REPOSITORY narthex-1.3
cd narthex-1.3
git checkout f2caef4a6989f4e4d3d1c232c9fce6e6fdc22fc4
make signoff SIGNOFF_FLAGS=--record
signoff run signoff/narthex_seq.toml --release
signoff run signoff/narthex_seq_950.toml --release
```

Its flow closes the layout at 950 MHz in LVT and SLVT, and its final DEF has
the sha256 `ff6f30d5...` that its own `eco/release.sha256` holds; the layout
of release 1.4 is the same up to the timing ECO. For 1.2, 1.1 or 1.0, check
out `d11f0efcb5b3b5c2a836d6821536e31f5adc0f26`,
`8810743c90ffac689f9030e73aaf159d0061b13f` or
`314f96eeac268e2f5b5d282188243ef8ce644eea` instead; 1.2 and earlier sign off
`narthex_seq` alone, at 850 MHz. Each commit carries its own sign-off
configuration and `runs/signoff.csv`, so its sign-off compares that commit's
committed limits and record, not those of a later release. The limits file of
`narthex_seq` is the same in all five. The shift-mode stand-alone constraints
of 1.0 read up to 245 ps more slack than sign-off at 11 ports and its GDS
reaches 33 nm past the outline, so its hand-off views are replaced by those of
1.1 and later. A 1.2 part is not a 950 MHz part.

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
- The leakage goal of release 1.4, half of release 1.3's standard-cell
  leakage at SS (781.8 uW), is missed: the recovery reaches 1,189.7 uW, 76.1%
  (run 27, `signoff/pending`), just above release 1.2's 1,172.6 uW. The
  registers (298 uW) and the clock tree (151 uW) keep their cells, because
  moving them shifts the clock arrivals that the port budgets count from,
  which the recovery's two-corner session does not read as sign-off does;
  627 uW stays in SLVT on paths under about 60 ps. Recoveries that moved
  registers and clock buffers, or repaired in LVT before SLVT, reached 865.5
  and 837.3 uW on another closure of the layout and broke the margins.
- The recovery holds the slack of the port paths, the 54 endpoints under
  53 ps and every SRAM pin to 0.001 ps of release 1.3's, and leaves every
  cell in the fan-in of a port path or an SRAM path as it is (34,686 cells),
  since a move there can change them through slew and load alone. The SRAM
  pins' figures rest on the typical-only SRAM model and are estimates; the
  rule keeps the slack that covers a slower SRAM, it does not measure one.
- The SRAMs' leakage (2,578 uW, 128.9 uW each) comes from their typical model
  and is the same figure at every corner; at SS and 100 C they will leak more.
- The RVT margin of 64 ps scales one tap's cost (42.9 ps, LVT driver) by the
  kit's load slopes. The replay on release 1.4 measured its taps again
  (run 29, costliest 40.8 ps on an LVT driver), but none of them has an RVT
  driver, since they lie on paths that the recovery keeps, so no tap on an
  RVT driver has been measured.
- The boundary check against release 1.1 notes, and does not fail, the two
  obstructions on the RVT implant layers that the abstract gains over the
  whole outline; before release 1.4 it failed any added obstruction. The
  requirement that the abstract stay that of release 1.3 is met in size,
  pins and routing obstructions, not in those two implant layers.
- At the fast corner the kit's RVT library of simple gates gives XOR2 and
  XNOR2 a third, non-unate arc from input A. The flow's sessions, which link
  the slow corner's cells, time the two unate arcs there and pass that one by
  (a warning that the mode reading now expects); sign-off reads each corner
  alone.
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
| `make synth`, `make detail`, `make final` | synthesis, placement with repairs, clock tree, routing, timing ECO, leakage recovery (`make recover`) and fill to GDS, all at the 950 MHz constraints |
| `make leakage`, `make margin-check` | standard-cell leakage at SS, TT and FF by flavour, cell group and slack band, with the goal against release 1.3; and the timing margins against release 1.3's table by endpoint class |
| `make handoff`, `make handoff-check` | the hand-off views in `build/handoff/`, and each view read back in a fresh session, with the abstract and pin order compared with release 1.1's (*Narthex-SEQ integration notes*, Hand-off) |
| `make picture`, `make cell-census` | pictures of the final layout, and its cells by kind |
| `make clock-report`, `make clock-paths` | clock insertion by sink group at both corners, and every sink's clock path with the tree by level (`PATHS="LABEL FILE"` sets another build's paths beside it) |
| `make signoff` | the whole flow, `signoff run` of `narthex_seq` and `narthex_seq_950` on the one layout, the hand-off check at both grades, the cell census, the GDS outline check, the clock report, hold-buffer area, SLVT share, the leakage measurement and margin check, the four-state check and the scan shift simulation |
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
