A long tap at RVT drive
=======================

This patch is a probe of the metal-only stage and is never released. It puts
bit 2 of the first release event's slot into the reserved bit 108 of the MIMO
context, inverted as its register ``u_release.stage_slot[2]`` holds it. The
change has no gate: the input of the port's output buffer ``_20596_``, at the
east edge, moves onto a net that carries the register's value. It measures
what a tap costs behind an RVT driver when its wire is drawn far, as
``rebuffer6585``'s was (66 um) in the rehearsal of release 1.2.

The register's own net (``_01057_``) has 75.3 ps of setup slack, under the
threshold, so the stage reads the copy with the most slack among the five
candidates. That is ``net1338``, two inverters down, which an RVT INVx1
(``rebuffer1338``, at about (93, 117) um) drives to a single load beside it.
The net had 0.4 um of wire before the change and 80.1 um after it.

Measured on release 1.4 at 950 MHz (``make metal-eco ECO=probe_rvt_long
ECO_THREADS=4``), in ps at the net's load at SS:

============================== ========== ========== =========
Driver                         Release    After      Cost
============================== ========== ========== =========
``INVx1_ASAP7_75t_R``          375.0      250.5      124.5
its LVT twin, swapped in the   391.7      283.7      108.0
timing session
============================== ========== ========== =========

The wire capacitance of ``net1338`` grew from 0.06 to 11.62 fF, so the RVT
inverter lost 10.8 ps per fF added and its LVT twin 9.3 ps. The tap at RVT
drive costs 1.15 times as much as at LVT drive, less than the 1.26 of the
kit's load slopes, but a weak inverter loses far more per fF than the LVT
BUFx2 of ``rebuffer6585`` (75.5 ps for 19.2 fF). Hold at the load gained
48.8 ps, and every scene kept its worst slack within 0.6 ps.

The stage wrote a database (0 spares used, 1 pin moved, 2 nets with new
wiring, ``ECO GUARD PASS``), which is not signed off.
