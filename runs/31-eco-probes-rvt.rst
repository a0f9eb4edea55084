Run 31: the metal-only stage timed as sign-off times, and taps at RVT drive
===========================================================================

The metal-only ECO stage now reads its stop and its patch endpoints in
one-corner sessions of the open timer (``flow/eco_timing.tcl`` through
``flow/session.tcl``), holds paths that start or end at an SRAM to the SRAM
floor (80 ps reads, 26 ps inputs), and reads a net as it is only from 100 ps
behind an LVT or SLVT driver and 106 ps behind an RVT one. Every run below
is on release 1.4's layout at 950 MHz, SS; ``eco/README.rst`` gives the
stage and the tables in full.

Rehearsal, replayed on the new stage: guard PASS, equivalence EQUIVALENT,
and the same DEF on both of the stage's last commits. Worst slack, release
to patched, in ps:

========== ================= =============== ================ ==============
Scene      Setup             Hold            SRAM reads       SRAM inputs
========== ================= =============== ================ ==============
ss         28.79 to 28.52    30.03 to 30.03  67.69 to 67.69   63.64 to 63.60
ff         214.26 to 213.40  11.09 to 11.10  367.10 to 367.10 447.32 to 447.25
========== ================= =============== ================ ==============

The setup figures equal sign-off's record of the rehearsal variants (28.79
and 28.52 ps). ``eco/timing_stop`` stopped once (setup 28.79 to -95.85 ps
at SS, exit 2, no database) and ``eco/no_spare`` once (no free SDFH spare
within 30 um). A throwaway ECO that tapped ``g_list[1].u_list.u_macro/
rd_out[55]`` stopped on the SRAM floor (67.69 to 45.79 ps), where the plain
10 ps floor would have passed it (28.79 to 28.65 ps); it was not committed.

Probes of the tap cost at RVT drive (``eco/probe_rvt_short``,
``eco/probe_rvt_long``, never released):

====== ========= ======================= ================== ============= ======== ==============
Probe  Net       Driver                  Wire               Setup (ps)    Cost     Cost, LVT twin
====== ========= ======================= ================== ============= ======== ==============
short  net2038   rebuffer2038, INVx1 RVT 7.3 to 10.5 um     196.8 to 188.6 8.1     7.2
long   net1338   rebuffer1338, INVx1 RVT 0.4 to 80.1 um     375.0 to 250.5 124.5   108.0
====== ========= ======================= ================== ============= ======== ==============

Measured on the same wires, RVT drive costs 1.13 to 1.22 times LVT drive,
under the 1.26 of the kit's load slopes, so the 64 ps margin through RVT
cells holds: the rehearsal's costliest tap, n1 (41.0 ps behind LVT), costs
49.9 ps behind RVT, and 10 + 49.9 < 64. The 106 ps threshold does not hold:
the long tap costs 124.5 ps behind RVT and 108.0 ps behind LVT, more than
the 95.1 and 75.5 ps that the thresholds assume, so a net read as it is at
106 ps could end at -18.5 ps. The corrected thresholds are 10 + 124.5 =
135 ps behind RVT and 10 + 108.0 = 118 ps behind LVT and SLVT, and the SRAM
keeps would become 205 and 188 ps for reads, 151 and 134 ps for inputs.
They are not yet in ``flow/margins.tcl``; the item is open as ``tap_cost``
in ``signoff/pending``. The weak driver and the 80 um wire drive that cost
more than the flavour does.
