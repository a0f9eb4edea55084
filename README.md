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

The picture is the final layout of run 33 (release 1.6) with the routing left out, drawn by
`make picture`: ring memories in the north and south bands, the completion
queue and successor lists west of the scoreboard (red) in the centre, the
context memories in two columns by the east engine ports, the ready windows and
issue ports (blue) around them, the three LLR station rows across the block,
and the 40 spare-cell clusters outlined in cyan. `runs/layout_large.png` is the
same view at 800 px, with a legend, and `runs/routing.png` the routing density
by layer.

## Status

**Signed off, release 1.6, commit e252732, at two speed grades, with its leakage goal met; the release run of the 950 MHz grade is still to be run.**
One layout, closed at 950 MHz, is signed off twice from the same database:
as `narthex_seq` at 850 MHz (1,176 ps) and as `narthex_seq_950` at 950 MHz
(1,052 ps). The layout was built from synthesis by the scripts and settings
in this repository (run 33).

```
signoff run signoff/narthex_seq.toml -D flow=build/flow --out build/signoff/narthex_seq -j 4 --record
SIGNOFF PASS narthex_seq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff run signoff/narthex_seq_950.toml -D flow=build/flow --out build/signoff/narthex_seq_950 -j 6 --record
SIGNOFF PASS narthex_seq_950: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
```

The record runs wrote `runs/signoff.csv` (`--record`), and the release run
of `narthex_seq` then passed on the same build:

```
signoff run signoff/narthex_seq.toml -D flow=build/flow --out build/signoff/narthex_seq.release -j 6 --release
SIGNOFF PASS narthex_seq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

The release run of `narthex_seq_950` (`--release`) was not run on this
layout: after the record run, which had to be run a second time, it was
left out of run 33, so the release bar of the 950 MHz grade
stays open until it is run.

The build was made in a fresh clone of commit 7479920 with an empty build
folder, beside the project's locked copy. The layout up to the timing ECO
was built by `make signoff SIGNOFF_FLAGS=--record` at commit abe6758, whose
margin check found six RVT cells under the RVT margin; commit 7479920 adds
the recovery's last round, and `make final handoff` built the layout again
from the recovery on. The two record runs and the project scripts then ran
side by side on that build, not as the one command `make signoff` (run 33).

The standard cells leak 728.9 uW at SS, 100 C, 46.6% of release 1.3's
1,563.5 uW, against the goal of half of it. The layout is closed in three
flavours: synthesis maps to RVT, LVT and SLVT with leakage priced, so that
an SLVT twin counts as twice its area, the repairs may take any flavour,
RVT registers and cells short of slack take their LVT twin before and after
the repairs, and the clock tree is built of LVT buffers (*Narthex-SEQ design
plan*, Closure in three flavours). The cells are 76.6% RVT, 15.5% LVT and
7.9% SLVT. The recovery after the timing ECO then works as in release 1.5.

Every project script passed on that build: the hand-off check's 15
sessions, the cell census, the GDS outline, the clock report, hold-buffer
area, SLVT share, the flavour check, the leakage measurement (goal met), the
margin check (every rule holds, no SRAM pin under its floor), the
four-state check and the scan shift. Continuous integration ran in a fresh
clone of commit 7479920 with an empty `HOME`: `ci: 7 passed, 1 failed`, the
synthesis step's timing report lacking the RVT cells' LEF. Commit 05ad890
mends that script, and CI then passed in a fresh clone of commit ebb9ebb
with an empty `HOME`: `ci: 8 passed, 0 failed`. The metal-only ECO rehearsal was not replayed on this
layout: `eco/release.sha256` names its final DEF, so `make metal-eco` runs
on it, but no variant of release 1.6 is signed off, and the rehearsal rows
of `runs/signoff.csv` are those of release 1.5 (run 32).

`signoff/pending` lists one row of the project's own, which no sign-off
check reads: `tap_cost`, the tap costs measured at RVT drive that are not
yet in the margins (run 31); three quarters of the cells are now RVT.

The outline, pins, pin order, floorplan, macro placement, power grid and
spare cells are those of release 1.5, and `make handoff-check` compares the
abstract and pin files with release 1.1's (`handoff/release_1.1`). The
netlist, placement, routing and clock tree are new; the RTL is release
1.5's.

Leakage and power against releases 1.3 to 1.5 (the cells by `make leakage`,
the typical figures by sign-off's power check at each grade):

| Figure | 1.3 | 1.4 | 1.5 | 1.6 | Runs |
|---|---|---|---|---|---|
| Standard cells at SS, 100 C | 1,563.5 uW | 1,189.7 uW (76.1% of 1.3) | 1,450.8 uW (92.8% of 1.3) | 728.9 uW (46.6% of 1.3) | 26, 28, 32, 33 |
| Standard cells at TT | 211.4 uW | 160.4 uW | 200.3 uW | 101.6 uW | 26, 28, 32, 33 |
| Standard cells at FF | 128.2 uW | 97.9 uW | 122.7 uW | 63.9 uW | 26, 28, 32, 33 |
| SRAMs (typical model, every corner) | 2,578 uW | 2,578 uW | 2,578 uW | 2,578 uW (estimate) | 26, 28, 32, 33 |
| RVT / LVT / SLVT cells | 0 / 86.98 / 13.02% | 38.85 / 51.97 / 9.18% | 18.26 / 68.80 / 12.94% | 76.59 / 15.48 / 7.93% | 26, 28, 32, 33 |
| Leakage, sign-off power (typical) | 2.76 mW | 2.71 mW | 2.75 mW | 2.66 mW | 24, 28, 32, 33 |
| Power at 850 MHz (typical, workload) | 113.79 mW | 113.57 mW | 114.08 mW | 114.17 mW | 24, 28, 32, 33 |
| Power at 950 MHz | 126.94 mW | 126.71 mW | 127.27 mW | 127.38 mW | 24, 28, 32, 33 |

Targets against the measured figures of run 33, at both grades where the
grade matters. The figures of release 1.5 (run 32) stand after the semicolon.

| Target | Limit | 850 MHz (`narthex_seq`) | 950 MHz (`narthex_seq_950`) | Source | State |
|---|---|---|---|---|---|
| Setup, `func` and `shift`, SS to FF, 5% OCV | 0 ps or more | +90.0 ps (SS, `func`); 1.5: +90.2 | +27.9 ps (SS, `func`, `cpl_mimo_data[13]` to `u_monitors.aborted[4]`); 1.5: +28.2 | sign-off slack, run 33 | met |
| Hold, both modes, every corner | 0 ps or more | +11.4 ps (FF); 1.5: +11.1 | +11.4 ps (FF); 1.5: +11.1 | sign-off slack, run 33 | met |
| Timing ECO margins, against the timing ECO's layout | 53 ps (LVT, SLVT drivers), 64 ps through RVT cells, the endpoints under 53 ps and every SRAM path through each cell no worse, hold 11 ps, SRAM floors 80 ps (reads) and 26 ps (inputs) | 98 under 53 ps (98 after the timing ECO): 81 ports, worst +27.9 ps, and 17 of the release arbitration, worst +42.4 ps; every RVT cell at 64 ps or more; SRAM pins no worse at SS and FF; hold +11.40 ps; SRAM reads at 87.5 ps and inputs at 67.9 ps at worst; 1.5: 72 under 53 ps, three reads under the floor | the same layout | `make margin-check` (950 MHz, hand-off parasitics), run 33 | met |
| Standard-cell leakage at SS, 100 C | half of 1.3's, 781.8 uW | 728.9 uW, 46.6% of 1.3's 1,563.5 uW; 1.5: 1,450.8 | the same | `make leakage`, run 33 | met |
| Core skew, SRAM clock pins counted | 80 ps | 38.5 ps (SS), 26.6 ps (FF); 1.5: 28.3, 22.4 | the same tree | `make clock-report`, run 33 | met |
| Core insertion at every sink | 350 ps | 196.7 to 270.5 ps (SS, late derate); 1.5: 196.1 to 255.5 | the same tree | `make clock-report`, run 33 | met |
| Port registers' arrival | within 30 ps of the mean | 23.1 ps at worst (SS), none of 2,527 port registers over; 1.5: 13.2 | the same tree | sign-off clocks (port skew), run 33 | met |
| Hold buffers | 10% of cell area, and the timing ECO's area | 5.07% (513.522 um2, 5,755 buffers), equal to the timing ECO's; 1.5: 3.77%, 375.974 um2 | the same layout | `make hold-area`, run 33 | met |
| SLVT share | 25% of cells, and the timing ECO's share | 7.93% (6,414 of 80,919 cells), against 8.34% after the timing ECO; RVT 76.59%, LVT 15.48%; 1.5: 12.94% | the same layout | `make vt-share`, run 33 | met |
| Static IR drop per rail | 3% | 0.49% (VDD, 3.44 mV, estimate); 1.5: 0.55% | 0.55% (VDD, 3.84 mV); 1.5: 0.62% | sign-off ir, run 33 | met |
| LLR feedthrough | exactly 3 cycles | 3 | 3 | bench `llr`, run 33 | met |
| Completion to issue of a freed successor | 10 cycles | 10 | 10 | bench `latency`, run 33 | met, no margin |
| Sustained dispatch | 1,000 jobs per kcycle | 1,000, least of six windows (five seeds and the heaviest mix), rounded down | 1,000 | bench `workload`, run 33 | met |
| Outline | 156.546 x 313.2 um, 49,030 um2 | 49,030.2 um2, core 48,861.1 um2 | the same | sign-off goals, run 33 | met |
| GDS inside the outline | no shape outside the die | none (41 layers) | the same | `make gds-outline-check`, run 33 | met |
| Spare cells | about 1% of logic cells, a cluster within 27 um of every logic cell | 800 (1.0%) and 80 ties, 110.2 um2; farthest logic cell 24.9 um | the same | `make cell-census`, run 33 | met |
| DRC, LVS, routing | no marker | 0 | 0 | sign-off, run 33 | met |
| Coverage | 90% of lines and branches | 99.74% and 99.75% | the same | sign-off coverage, run 33 | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | sign-off mutants, run 33 | met |
| Cells | about 48,000 (estimate), 96,000 placed ceiling | 63,930 synthesized; 79,766 logic cells, 880 spare cells and 273 ties placed (80,919 as sign-off counts them), besides 7,046 taps and end caps and the fill | the same | sign-off size and placement, `make cell-census`, run 33 | over the estimate, under the ceiling |
| Scan | 16 chains, every chain shifts | 15 x 759 or 760 core, 111 ring | the same | `make scan-shift`, run 33 | met |
| Four-state reset | no unknown control output | none in 628 cycles | the same | `make xcheck`, run 33 | met |
| Power (typical, workload) | none | 114.17 mW (estimate); 1.5: 114.08 | 127.38 mW (estimate); 1.5: 127.27 | sign-off power, run 33 | |
| Leakage (typical, sign-off) | none | 2.66 mW; 1.5: 2.75 | the same | sign-off power, run 33 | |

The two grades share one layout, so the figures of the layout (tree, cells,
area, flavours, spares, scan) are the same for both. Leakage does not change
with the clock.

The requirements estimate about 48,000 cells as placed. The synthesized count
is a third over that and the placed count 69% over, even at the smallest
ready-window depth (8). The scoreboard's four forwarding
lookups, the list and record queues and the 128-bit context registers are
larger than estimated (*Narthex-SEQ design plan*, Units), and the layout adds
about 17,000 repair, hold, port and clock buffers. The locked ceiling of
96,000 placed cells is met.

## Releases

Each release is named by the commit that its sign-off built. Tags (`v1.0`,
`v1.1`) may be added besides, but a fresh clone does not carry them.

| Release | Commit | Grades | Signed off by | Final DEF sha256 |
|---|---|---|---|---|
| 1.6 | e252732 (`e25273279daed854ce72599cdf2da1fd4a06a02f`), layout of 7479920 | 850 and 950 MHz | run 33 | `2ffb6f7b...` (`eco/release.sha256`) |
| 1.5 | 76a3b63 (`76a3b63fa5ac1b0c0fa524267844bfd0d8e32ba2`), layout of d8443b9 | 850 and 950 MHz | run 32 | `82d93df2...` |
| 1.4 | 7821878 (`7821878e24f01bb6dd22e25306f433646c636771`), layout of 0542cff | 850 and 950 MHz | runs 28 and 29 | `2270090a...` |
| 1.3 | f2caef4 (`f2caef4a6989f4e4d3d1c232c9fce6e6fdc22fc4`) | 850 and 950 MHz | runs 24 and 25 | `ff6f30d5...` |
| 1.2 | d11f0ef (`d11f0efcb5b3b5c2a836d6821536e31f5adc0f26`) | 850 MHz | runs 19 and 20 | `aeed84c8...` |
| 1.1 | 8810743 (`8810743c90ffac689f9030e73aaf159d0061b13f`) | 850 MHz | runs 14 to 16 | `c2ad9ab2...` |
| 1.0 | 314f96e (`314f96eeac268e2f5b5d282188243ef8ce644eea`) | 850 MHz | runs 12 and 13 | |

A release is rebuilt from its commit in a clone of its own, with an empty
build folder, by `make signoff SIGNOFF_FLAGS=--record` and the two release
runs, as below for 1.3. Release 1.6, the current one, builds from its commit
the final DEF whose sha256 `eco/release.sha256` holds. Release 1.5 is built
from commit `76a3b63fa5ac1b0c0fa524267844bfd0d8e32ba2`, and its final DEF
has the sha256 `82d93df2...` of its own `eco/release.sha256`. Release 1.4 is built
from commit `7821878e24f01bb6dd22e25306f433646c636771`, and its final DEF
has the sha256 `2270090a...` of its own `eco/release.sha256`. The probes of
the metal-only stage's tap cost (`eco/probe_rvt_short`,
`eco/probe_rvt_long`) name nets of release 1.4's layout, so they run only
at commit `28f8d8e` with `ECO_RELEASE_DIR` set to a build of release 1.4 (run
31). Release 1.3, the last without the leakage recovery:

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
`narthex_seq` is the same in every release. The shift-mode stand-alone constraints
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
  list bank.
- The staging buffer of the completion queue has five entries more than its
  worst case (19 of 24), which the plan's margins do not use.
- Three of the 30 mutants survive, and none changes what the ports show: a
  ring's write enable stuck high (the macro returns the old word, and an entry
  is never read twice), a register response loaded under reset (it is
  rewritten before any use), and a successor index that a list word never
  reaches. One control mutant of the lane turns (`first_goes[0]` stuck at 1)
  is caught only by the directed case `margin_lanes`, so the main bench alone
  catches 19 of 20.
- Past a full ring, descriptors for other rings are accepted at one in two
  cycles, since `desc_ready` comes from a register and falls for a cycle
  whenever the input buffer holds two entries.
- Completion to issue is exactly at its bound of 10 cycles.
- In release 1.2 the four ring memories of the north band were the latest
  sinks of the core tree (251.4 ps at SS), since their clock pins lie 70 to
  100 um from any leaf buffer; feeding them from a net one level up made the
  skew worse (run 17). In 1.3 and 1.4 they reach 232.6 ps, and in 1.5 a
  ring memory is again the latest sink (`g_ring[1]`, 255.5 ps). In 1.6,
  with the tree in LVT, the latest sink is a register of engine port 3
  (270.5 ps) and the core skew 38.5 ps at SS, against 28.3 ps in 1.5.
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
- At 950 MHz, 98 endpoints end under the timing ECO's 53 ps setup margin
  (run 33): 81 port paths, down to +27.9 ps (`cpl_mimo_data[13]` to
  `u_monitors.aborted[4]`), and 17 of the release arbitration, down to
  +42.4 ps, which the repair did not bring up to the margin (release 1.5:
  72, all ports). A metal-only change whose only tap lies on one of
  those nets, below 100 ps, stops at the stage's floor and needs a layout
  run.
- The leakage goal is met by the closure, not by the recovery: on the
  timing ECO's layout the cells already leak 756.0 uW, and the recovery takes
  them to 728.9 uW. It costs hold buffers (513.5 um2 against 376.0 um2 in
  release 1.5, mostly on the LLR inputs), clock skew (38.5 against 28.3 ps
  at SS) and port-register spread (23.1 against 13.2 ps at SS, limit
  30 ps), all within their limits (run 33).
- The 58 synchronizer flops of the clock crossings and resets are 57 RVT and
  one SLVT, where release 1.5 had them in LVT. An RVT flop resolves a
  metastable state more slowly; no MTBF figure has been computed for either
  release, and no setting keeps the synchronizers in a faster flavour.
- The recovery holds 127 endpoints and 5,315 SRAM read pins and cell
  outputs to their slack after the timing ECO, to 0.001 ps, and keeps the
  flavour of the 61,366 cells around them, since a move there can change
  them through slew and load alone. The SRAM pins' figures rest on the
  typical-only SRAM model and are estimates; the rule keeps the slack that
  covers a slower SRAM, it does not measure one.
- The SRAMs' leakage (2,578 uW, 128.9 uW each) comes from their typical model
  and is the same figure at every corner; at SS and 100 C they will leak more.
- The RVT margin of 64 ps scales one tap's cost (42.9 ps, LVT driver) by the
  kit's load slopes. Probes on release 1.4 measured a long tap at RVT drive
  at 124.5 ps (108.0 ps at LVT drive), above what the tap thresholds and
  SRAM keeps of `flow/margins.tcl` assume; the corrected values are not yet
  applied (run 31, `tap_cost` in `signoff/pending`). Since release 1.6
  three quarters of the cells, and so most tap drivers, are RVT.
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
| `make leakage`, `make margin-check` | standard-cell leakage at SS, TT and FF by flavour, cell group and slack band, with the goal against release 1.3; and the timing margins by endpoint class and SRAM path against the timing ECO's layout of the same build (`make margin-reference`) |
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
