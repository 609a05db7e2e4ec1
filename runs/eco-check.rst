.. ===========================================================================
.. eco-check.rst : ECO routing checked against the held wiring
.. ===========================================================================

======================================
eco-check: spacing to the held wiring
======================================

1 Cause
=======

Run signoff-closure ended in SIGNOFF FAIL on routing alone, with two M2
corner-spacing violations between the ECO-routed net
``u_im[3].u_enqueue/net15139`` and the held nets ``_3141_`` and ``_3259_``.
The ECO's router holds every unchanged net as special wiring while it routes
the changed nets, and its own report showed no violation. It does not judge
corner spacing against those fixed shapes.

2 Fix
=====

After each routing round, once every held wire is back as regular wiring, a
session of its own (``ECO_STEP=check``) runs the router's checker over the
area of each routed net with a 1 um margin. A miss that involves a routed net
releases its held nets into the next round, as the router's own violations
already did. The stage allows four rounds (``ECO_ROUNDS``).

The check was first run on the final database of run signoff-closure, with
the 18 nets that its ECO had routed. It found exactly the two misses of the
sign-off, in 6 areas, in 96 s at a peak of 15.6 GB::

   eco check: Corner Spacing between u_im\[3\].u_enqueue/_3259_, u_im\[3\].u_enqueue/net15139
   eco check: Corner Spacing between u_im\[3\].u_enqueue/_3141_, u_im\[3\].u_enqueue/net15139

A check over the whole die in one call had reached 33 GB after two minutes
and was stopped, so the check works by areas.

3 Run
=====

The ECO stage was run again at commit 000a774 on the routed database of run
route-closure. The rounds are given in the following table.

=======  ==========================  ============================  ========
Round    Router report               Check of the routed nets      Time
=======  ==========================  ============================  ========
1        1 violation (M2 short)      not run                       557 s
2        clean                       2 corner-spacing misses       386 s
3        clean                       none                          363 s
=======  ==========================  ============================  ========

The whole stage took 1,923 s (measure 179 s, repair 218 s, after 219 s) and
peaked at 15.8 GB in the check. The repair added 8 cells and rerouted 16
nets, and 94 nets were left to the router in the last round.

The sign-off of the same database is compared with run signoff-closure in the
following table.

==============================  ========================  ========================
Result                          signoff-closure           eco-check
==============================  ========================  ========================
Routing                         2 violations              none
Setup slack, SS/TT/FF           +149.0/+320.2/+402.7 ps   +149.0/+320.2/+402.7 ps
Hold slack, SS/TT/FF            +29.0/+15.1/+4.9 ps       +29.0/+15.1/+4.9 ps
Electrical (slew, cap)          pass                      pass
Checks passed                   28                        28
Verdict                         FAIL (routing)            FAIL (stale pending row)
==============================  ========================  ========================

The only item that failed in run eco-check was the pending row of the two
corner-spacing violations, which no longer matched anything. The row is
removed. The own checks on this database gave the results of run
signoff-closure (scan_shift, hold_buffers, slvt_share and floorplan pass,
clock_tree and xprop fail), since neither the netlist nor the clock tree
changed.
