Runs
====

Each run names the commit whose RTL and scripts it used. WNS, TNS and hold
are in ps, WNS and TNS at the slow corner in ``func`` and hold at the fast
corner; area is standard-cell area in um2. Figures from the router's own timer
are marked (r), those from sign-off (s), and those from the open timer's
one-corner sessions, which equal sign-off's on release 1.4, (o); the rest
come from the stage's summary. DRC is the count of markers beyond a stock block's.

=== ======= ============== ========= ===== ========= ======== === ====== ====== ==========================
Run Commit  Stage reached  WNS       TNS   Hold      Overflow DRC Area   Cells  Record
=== ======= ============== ========= ===== ========= ======== === ====== ====== ==========================
01  4116ef0 synthesis      met       0                            8,858  68,817 ``01-first-synthesis.rst``
02  4116ef0 detail place   +81.2     0                            11,179 79,432 ``02-first-placement.rst``
03  efebf2b route, try     +32 (s)   0     +1.9 (s)  0        6   10,109 74,301 ``03-first-route.rst``
04  efebf2b synthesis      met       0                                   62,263 ``04-ready-depth.rst``
05  67763eb bench workload                                                      ``05-throughput.rst``
06  9a2ba66 whole sign-off -11.9 (s) -11.9 +4.9 (s)  0        0   10,509 79,071 ``06-first-signoff.rst``
07  80a513e whole sign-off pass (s)  0     pass (s)  0            10,531 79,111 ``07-stale-gds.rst``
08  feaafee whole sign-off +33.7 (s) 0     +10.1 (s) 0        0   10,531 79,111 ``08-signoff-pass.rst``
10  ea22452 route          +41.7 (r) 0     0.0 (r)   0        0   9,596  62,056 ``10-register-inverters.rst``
11  491ab54 whole sign-off +36.6 (s) 0     +9.7 (s)  0        0   9,852  77,769 ``11-two-lanes.rst``
12  136f34f whole sign-off +36.8 (s) 0     +11.0 (s) 0        0   9,864  77,990 ``12-clean-signoff.rst``
13  314f96e release        +36.8 (s) 0     +11.0 (s) 0        0   9,864  77,990 ``13-release.rst``
14  c48a99f whole sign-off +54.0 (s) 0     +9.95 (s) 0        0   10,031 79,542 ``14-spare-cells.rst``
15  8810743 release        +54.0 (s) 0     +9.95 (s) 0        0   10,031 79,542 ``15-release-1.1.rst``
16  84c0ed8 metal-only ECO +34.3 (s) 0     +9.89 (s) 0        0   10,031 79,542 ``16-eco-rehearsal.rst``
17  93de2e3 final, trials  +55.2 (s) 0     +10.9 (s) 0        0   10,018 78,819 ``17-clock-tree.rst``
18  ec17c1d bench, sources                                                      ``18-bench-false-alarms.rst``
19  d11f0ef release        +55.2 (s) 0     +10.9 (s) 0        0   10,018 78,819 ``19-release-1.2.rst``
20  d11f0ef metal-only ECO +55.5 (s) 0     +10.9 (s) 0        0   10,018 78,819 ``20-eco-replay.rst``
21  d11f0ef timing at 950  -63.8 (s) -2307 +10.9 (s)              10,018 78,819 ``21-first-measurement-950.rst``
22  d11f0ef IR and power                                                        ``22-ir-and-power.rst``
23  8292035 final, trials  +28.3 (r) 0     +11.2 (r)              9,903  78,836 ``23-closure-950.rst``
24  a6c1b9b release        +28.8 (s) 0     +11.2 (s) 0        0   10,013 79,716 ``24-release-1.3.rst``
25  a6c1b9b metal-only ECO +29.2 (s) 0     +11.2 (s) 0        0   10,013 79,716 ``25-eco-replay-1.3.rst``
26  0f6f12e leakage, 1.3                                                        ``26-leakage-first-measurement.rst``
27  0542cff recovery tries +28.3 (r) 0     +11.1 (r)              10,013 79,716 ``27-leakage-recovery.rst``
28  0542cff release        +28.8 (s) 0     +11.1 (s) 0        0   10,013 79,716 ``28-release-1.4.rst``
29  55e0e3d metal-only ECO +28.5 (s) 0     +11.1 (s) 0        0   10,013 79,716 ``29-eco-replay-1.4.rst``
30  41fbe7d recovery tries +33.7 (o) 0     +11.1 (o)              10,013 79,716 ``30-correlated-recovery/``
31  7a254f5 metal-only ECO +28.5 (o) 0     +11.1 (o) 0        0   10,013 79,716 ``31-eco-probes-rvt.rst``
32  d8443b9 release        +28.2 (s) 0     +11.1 (s) 0        0   9,961  79,393 ``32-mended-rtl-release.rst``
33  7479920 release        +27.9 (s) 0     +11.4 (s) 0        0   10,137 80,919 ``33-three-flavours/``
=== ======= ============== ========= ===== ========= ======== === ====== ====== ==========================

Run 09 (``09-own-checks-failing.rst``) shows each of the project's own checks
failing once on a bad input. Run 10 ran at 4 threads on the RTL of commit
5137fd8, and its cell count is the synthesized one.

Run 17's figures are those of its last trial (17e), whose layout is the one
that run 19 rebuilt; trials 17a to 17d are in its record.

Runs 21 to 29 time the 950 MHz grade: their WNS is that of 950 MHz, and run
24's is +90.8 ps at 850 MHz. Runs 24 and 25 share one layout and the records
give both grades, as do runs 28 and 29. Run 26 measures the leakage of
release 1.3, rebuilt, and run 27's figures are those of its last attempt (i),
whose layout run 28 signs off; attempts a to h are in its record.

Run 30's figures are those of attempt g, the only one that ran to its end;
it was not signed off.

Run 32 lays out the RTL of d8443b9 anew and signs it off at both grades
(release 1.5); its WNS is that of 950 MHz, and +90.2 ps at 850 MHz.

Run 33 closes the same RTL in RVT, LVT and SLVT and signs it off at both
grades (release 1.6); its WNS is that of 950 MHz, and +90.0 ps at 850 MHz.
Its attempts A to R4 are in its record.

``signoff.csv`` holds the main figures of the last whole sign-off of each
name, written with ``--record``: ``narthex_seq`` and ``narthex_seq_950`` by
the record runs of run 33 on the build of a fresh clone of 7479920, and the
ECO rehearsal's variants ``narthex_seq-rehearsal`` and
``narthex_seq_950-rehearsal`` by run 32 on the build of a fresh clone of
76a3b63 (release 1.5's layout), since the rehearsal was not replayed on
release 1.6's. The sign-off command compares later runs with it.
