A short tap at RVT drive
========================

This patch is a probe of the metal-only stage and is never released. It puts
bit 3 of the deadline monitors' abort search start into the reserved bit 108
of the channel estimation context, inverted as its register
``u_monitors.search_from[3]`` holds it, and brings that register out of
``deadline_monitors`` for the purpose. The change has no gate: the input of
the port's output buffer ``_20576_``, at the east edge, moves onto a net that
carries the register's value. It measures what a tap costs behind an RVT
driver when the wire to it is short.

The net tapped is ``net2038``, two inverters behind the register, which an
RVT INVx1 (``rebuffer2038``) drives to 18 loads next to the port. It has
196.8 ps of setup slack, the same as the register's own net, which has an
LVT driver. On that tie the stage would read the register's net, so the
probe names ``net2038`` in ``tap_nets`` (``ECO_TAP_NETS``).

Measured on release 1.4 at 950 MHz (``make metal-eco ECO=probe_rvt_short
ECO_THREADS=4``), in ps at the net's worst load at SS:

============================== ========== ========== =========
Driver                         Release    After      Cost
============================== ========== ========== =========
``INVx1_ASAP7_75t_R``          196.8      188.6      8.1
its LVT twin, swapped in the   220.3      213.0      7.2
timing session
============================== ========== ========== =========

The net grew from 7.3 to 10.5 um of wire and from 1.37 to 1.97 fF, besides
the buffer's input. The tap costs 1.13 times as much at RVT drive as at LVT
drive. No scene moved its worst slack.

A first version of this probe read monitor 11's held flag, whose copy behind
an RVT INVx1 (``_06933_``) the stage chose by itself. That net already ran
60.5 um to a single load, and the router laid it again shorter in
capacitance (11.86 to 10.19 fF) with the new branch, so the tap gained
13.1 ps and measured the routing rather than the drive.

The stage wrote a database (0 spares used, 1 pin moved, 2 nets with new
wiring, ``ECO GUARD PASS``), which is not signed off.
