Run 26: leakage of the release 1.3 layout by flavour, cell group and slack
==========================================================================

The layout of release 1.3 (commit f2caef4, final DEF sha256 ff6f30d5..., as
``eco/release.sha256`` of that release holds) was rebuilt with ``make final``
and measured with the scripts of commit 0f6f12e. Nothing of the layout was
changed.

How it was measured
-------------------

``scripts/leakage.py`` reads the final DEF, the kit's LEF (to tell taps and
fill, which have no Liberty view, from the cells) and the kit's Liberty of
each corner: SS (0.63 V, 100 C), TT and FF, RVT, LVT and SLVT, groups AO,
INVBUF, OA, SEQ and SIMPLE. Each cell counts with its state-independent
leakage, the sum of the cell-level ``leakage_power`` groups that carry no
``when`` condition (INVx2 at SS: 1.41 nW in RVT, 9.66 nW in LVT, 61.40 nW in
SLVT; SDFHx1 3.71, 25.34 and 161.62 nW). The same rule sums every release
(review row L5). Cell groups come from the instance names that the flow's
steps give (``clkbuf``, ``hold``, ``rebuffer``, ``input``/``output`` and so
on) and from the Liberty (registers, clock gates). The 20 SRAMs count apart:
their model is typical only (25 C, 0.7 V), so their 128.9 uW each is an
estimate at every corner and is not part of the goal.

The worst setup slack through each cell comes from ``scripts/cell_slack.tcl``:
one timing session at the slow corner with ``constraints/func_950.sdc``, on
the parasitics that the hand-off extraction writes, with the constraints read
again after them so that the port budgets follow the extracted clock tree.
Its worst slack is +28.3 ps against sign-off's +28.8 ps for the same layout
(run 24).

.. code-block:: text

   make leakage

Result
------

Standard cells leak 1,563.5 uW at SS, 211.4 uW at TT and 128.2 uW at FF. The
review's estimate of about 1.35 mW at SS was low; the goal of release 1.4 is
half of the measured figure, 781.8 uW.

======== ======= ====== ========= ======== ======== ========
Flavour  Cells   Share  SS (uW)   TT (uW)  FF (uW)  SS share
======== ======= ====== ========= ======== ======== ========
RVT      0       0 %    0         0        0        0 %
LVT      69,337  87.0 % 749.3     77.0     41.8     47.9 %
SLVT     10,379  13.0 % 814.2     134.4    86.4     52.1 %
Total    79,716         1,563.5   211.4    128.2
======== ======= ====== ========= ======== ======== ========

By cell group, leakage at SS in uW (cells):

==================== ================ ================ =========
Group                LVT              SLVT             All
==================== ================ ================ =========
logic                324.2 (45,217)   355.7 (6,250)    679.9
registers            290.0 (11,440)   7.7 (47)         297.6
clock tree           0.3 (11 gates)   150.4 (744)      150.7
hold buffers         24.2 (5,388)     1.2 (14)         25.4
repair buffers       62.8 (4,744)     287.1 (3,277)    349.9
port buffers         14.3 (1,098)     12.3 (47)        26.6
scan-enable buffers  22.0 (285)       0                22.0
spare cells, ties    11.5 (1,154)     0                11.5
==================== ================ ================ =========

By the worst setup slack through the cell at 950 MHz, SS, leakage at SS in uW
(cells):

================= ================ ================ =========
Slack band        LVT              SLVT             All
================= ================ ================ =========
under 53 ps       2.7 (183)        87.2 (873)       89.9
53 to 64 ps       4.4 (323)        81.6 (1,063)     86.0
64 to 74 ps       5.1 (479)        85.5 (1,218)     90.6
74 to 100 ps      29.4 (2,879)     146.2 (2,202)    175.6
100 to 150 ps     74.2 (6,853)     192.0 (2,758)    266.1
150 to 250 ps     230.0 (18,736)   111.7 (1,492)    341.7
250 to 500 ps     270.1 (27,779)   55.9 (342)       325.9
500 ps and more   94.6 (10,528)    54.1 (429)       148.7
not timed         39.0 (1,577)     0.1 (2)          39.0
================= ================ ================ =========

The SRAMs add an estimated 2,578.0 uW (20 x 128.9 uW, typical model).

Release 1.2 (commit d11f0ef rebuilt in a clone of its own; its final DEF
matches that release's checksum ``aeed84c8...``), summed by the same script:
1,172.6 uW at SS, 142.3 uW at TT and 83.1 uW at FF, with 3,668 SLVT cells
(4.65%) carrying 348.0 uW at SS and 714 SLVT clock buffers 145.1 uW of it.
Closing at 950 MHz raised the cells' leakage at SS by a third.

Where the leakage that has to go lies
-------------------------------------

- 737 of the 749 uW of LVT leakage sits on cells with 74 ps or more of slack,
  and 595 uW with 150 ps or more. Moving all LVT cells to RVT would leave
  923 uW, 59 % of the figure (review row L1 estimated 56 %), so SLVT leakage
  has to fall by about 140 uW as well.
- 414 uW of the 814 uW of SLVT leakage sits on cells with 100 ps or more of
  slack, where an SLVT cell can go back to LVT (a sixth of its leakage) and
  keep the 53 ps margin.
- The clock tree is 744 SLVT buffers, 150 uW, a tenth of the whole. Its
  buffers carry no data slack of their own: a move changes clock arrivals.
- 355 uW of SLVT logic and 287 uW of SLVT repair buffers sit mostly on the
  paths under 100 ps, which only an LVT upsizing in place of the SLVT swap
  can reach, and that changes the footprint.
- Paths at the SRAMs: 27,176 cells lie in the fan-in of an SRAM input, the
  fan-out of an SRAM output, the fan-in of the registers that those outputs
  reach, or the fan-in of the 54 endpoints under 53 ps, with 450 uW (258 uW
  LVT, 192 uW SLVT). Keeping all of them as they are would leave too little
  to reach the goal, so the recovery holds the timing figures of those paths
  rather than their cells.

Fixes chosen from the table
---------------------------

1. A recovery stage on the routed layout moves cells with slack to spare to a
   higher threshold: SLVT to LVT, then LVT to RVT. The kit's flavours of a
   cell share footprint, pins and routing obstructions (they differ only on
   the threshold implant layers), so no placement or wire changes, and the
   timing is that of the extracted layout, not an estimate. It fits the
   table because most of the LVT leakage and half of the SLVT leakage sits
   on cells with far more slack than the margins.
2. The clock tree's buffers try LVT in small rounds under the same rules.
3. Repairs in LVT before SLVT (sizing and buffering first with SLVT barred)
   address the SLVT repair buffers and logic on the near-critical paths,
   which the recovery cannot reach.

Run 27 records the attempts.

The check fails on bad inputs
-----------------------------

Each of these runs of ``scripts/leakage.py`` on the release 1.3 DEF, with a
run-time copy of the kit's Liberty folder, exits 1:

.. code-block:: text

   (SEQ RVT TT file removed)
   leakage: FAIL no Liberty for SEQ RVT at TT in .../neg/lib1
   (state-independent leakage groups of INVx2_ASAP7_75t_L removed at SS)
   leakage: FAIL 1230 cells not measured, such as:
     _13093_: INVx2_ASAP7_75t_L has no state-independent leakage at SS
   (INVx2_ASAP7_75t_L renamed in the TT library)
   leakage: FAIL 1230 cells not measured, such as:
     _13093_: INVx2_ASAP7_75t_L is in no Liberty of TT

A missing slack file also stops it (``No such file or directory``), and a
missing ``THREADS`` stopped the slack session before it.
