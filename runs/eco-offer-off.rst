.. ===========================================================================
.. eco-offer-off.rst : the release 1.1 ECO on release 1.0's database
.. ===========================================================================

===================================================
eco-offer-off: the OFFER_OFF ECO, release 1.1
===================================================

1 Start
=======

The ECO ran under ``make eco-synth eco-layout`` in the repository at commit
6578152 (first attempt) and cc717a4 (second attempt), on the build folder of
the release 1.0 rebuild (run record rebuild-release). Every stage of ``make
signoff`` kept its output there, since the sha256 of its inputs was unchanged::

    synth: inputs unchanged, keeping build/flow/1_synth.odb
    ...
    finish: inputs unchanged, keeping build/backend/6_1_fill.odb
    eco: inputs unchanged, keeping build/backend/6_final.odb
    eco_logic: running, log in build/backend/logs/eco_logic.log

So the start database is ``build/backend/6_final.odb`` with release 1.0's
sha256 (bc629b39...bfde9de), with its extracted parasitics
``build/backend/eco_after.spef`` and its scan chains. The patched synthesis
(``build/eco/flow/1_2_yosys.v``) was kept from run bench-offer-off's folder
by the same stamps.

2 First attempt: changed nets without guides
============================================

The logic step (``eco/offer_off.tcl``) took 354 s and 6,625 MB and reported::

    eco: Logic added: 84 cells, 84 nets; slot copy next to u_cm\[4\].u_link\[6\].u_arbiter/held_req\[1\]$_DFFE_PP_
    eco: Scan: u_ahb_regs/offer_off$_SDFFE_PP0P_ joins chain 13 at position 120, ahead of u_ahb_regs/start$_SDFFE_PP0P_
    eco: Scan: u_ahb_regs/offer_off_slot$_SDFFE_PP0P_ joins chain 11 at position 451, ahead of u_cm\[4\].u_link\[6\].u_arbiter/held_req\[1\]$_DFFE_PP_
    eco: Placement and repair: 89 cells added, 171 nets to route
    eco:   ss, estimated: setup WNS 143.0 ps, hold WNS 16.6 ps
    eco:   ff, estimated: setup WNS 388.2 ps, hold WNS 5.3 ps

The first routing round took 1,653 s and stopped the stage::

    Error: eco.tcl, 190 ECO routing left 1 router violations and 82 nets without wires ({cm_blocked\[0\]} {cm_blocked\[10\]} {cm_blocked\[11\]} {cm_blocked\[12\]} {cm_blocked\[13\]})

The router had read 703 guides for the 171 changed nets, and 82 of them had
none: the 64 ``cm_blocked`` nets and 18 other existing nets whose pins the
logic changed. Those nets still had their release 1.0 wires when the script
ran its first global route, which gave them no new guide, and release 1.0's
own ECO leaves every held net without guides, so nothing else gave them one.
The trials of run record eco-offer-off-trial ran on the filled database,
before release 1.0's ECO, where every net still had the guides of the
global-routing stage, so they did not show it.

Fix (commit cc717a4): the nets whose pins the logic changed lose their wires
before the first global route, and ``eco/check_guides.tcl`` stops the logic
step if any net to route that joins two pins or more has no guide. Run on the
database of the first attempt, it fails as it should::

    Error: check_guides.tcl, 39 check_guides: 82 of 171 nets to route have no global route: {cm_blocked\[0\]} {cm_blocked\[10\]} {cm_blocked\[11\]} {cm_blocked\[12\]} {cm_blocked\[13\]}

3 Second attempt: a released net without guides
================================================

The logic step took 357 s and 6,786 MB, added the same 89 cells, gave the
same estimates, and passed the new check::

    check_guides: all 171 nets to route have global routes

Routing round 1 held 128,483 nets and gave the router 253 (the 171 changed
nets and 82 single-pin nets, which carry no wire). It took 1,953 s and
14,081 MB at 6 threads. Pin access took 4 minutes; the router was down to one
violation after its fifth pass and kept it to its 64th, the M2 short that the
trial had also left::

    violation type: Short
        srcs: net:u_cm\[1\].u_link\[2\].u_arbiter/_035_ net:eco_offer_enable_1
        bbox = (214.2670, 115.5960) - (214.4390, 115.6140) on Layer M2

Both nets were released into round 2, as the stage does. Round 2 held
128,482 nets and routed 254 (the new net was already among them). It took
1,162 s and 14,027 MB, and the router ended with no violation after its
fifth pass, but the stage stopped::

    Error: eco.tcl, 190 ECO routing left 0 router violations and 1 nets without wires ({u_cm\[1\].u_link\[2\].u_arbiter/_035_})

The released net was one of release 1.0's held nets, and release 1.0's final
database holds guides for 6 nets only (its filled database, for all
128,546). A net that a round releases is routed along its guides, so this
one got no wires. The stage had run 3,115 s.

Fix (commit 605a7c2): the logic step sets every net's wires aside, routes
all nets globally so that each gets guides, and attaches the wires again;
the check of guides now covers every signal net, since a round may release
any of them. On the database of the second attempt it fails as it should::

    Error: cg_all.tcl, 6 check_guides: 128477 of 128654 nets have no global route: _000_ _001_ _002_ _003_ _004_

4 Third attempt
===============

The logic step took 493 s and 7,514 MB (the global route of every net adds
about two minutes), added the same 89 cells with the same estimates, and
passed the check on every net::

    check_guides: all 128654 nets have global routes

The routing rounds and the checks of the routed nets against their held
neighbours (``flow/eco.tcl``, steps route and check, 6 threads) went as
follows.

=====  =======================  ========  ==========  ===========================
Round  Nets routed (released)   Time      Peak        Result
=====  =======================  ========  ==========  ===========================
1      253 (0)                  2,423 s   13,961 MB   1 router violation: M2 short
                                                      between
                                                      ``u_cm[1].u_link[6].u_arbiter/_037_``
                                                      and ``eco_offer_enable_1``
2      254 (1)                  1,061 s   13,913 MB   no router violation; check
                                                      (475 s, 11,260 MB): 28
                                                      misses, 22 held nets released
3      276 (23)                 974 s     14,044 MB   no router violation; check
                                                      (441 s, 11,208 MB): 8 misses,
                                                      5 held nets released
4      281 (28)                 1,060 s   14,445 MB   no router violation; check
                                                      (492 s, 11,252 MB): no miss
=====  =======================  ========  ==========  ===========================

The misses of the checks lie between a net that the round routed and a held
one, where the router does not judge its rules against held wiring: corner
spacing, end-of-line keep-out and spacing, and shorts where a held wire
crosses a pin of a new cell, as in these lines of the check after round 2::

    eco check: Short between u_ahb_regs/_3532_, eco_offer_off_next_y
    eco check: Corner Spacing between cm_blocked\[37\], u_cm\[4\].u_link\[4\].u_arbiter/_159_
    eco check: Lef58EolKeepOut between cm_blocked\[23\], net6351

Each released net is routed again with the round's nets, and the misses fell
from 28 to 8 and then to none, in the fourth and last round that the stage
allows (``ECO_ROUNDS`` = 4). The step after the routing extracted the layout
and timed it at SS and FF (324 s, 4,378 MB)::

    Pass 1, after the ECO, extracted
      ss   setup WNS    143.1 ps  TNS        0.0 ps  hold WNS     16.5 ps  TNS        0.0 ps
      ff   setup WNS    388.2 ps  TNS        0.0 ps  hold WNS      5.3 ps  TNS        0.0 ps
    Pass 1, after the ECO, extracted, SS and FF: 0 pins over the slew limit, 0 over the capacitance limit

make reported::

    eco_logic: done in 493 s, peak memory 7514 MB
    eco_route: done in 7249 s, peak memory 14106 MB
    eco_gds: done in 36 s, peak memory 1431 MB
    eco_picture: done in 24 s, peak memory 1112 MB

5 Summary
=========

=============================  ==============================================
Figure                         Result
=============================  ==============================================
ECO time, logic to routed      7,742 s (logic step 493 s, four routing
database                       rounds 5,518 s, three checks 1,408 s, after
                               324 s), then GDS 36 s and picture 24 s
Peak memory                    14,445 MB (routing round 4, 6 threads)
Cells added                    89: the 84 of the change (64 AND2 on
                               ``cm_blocked``, 8 enable buffers, 2 scan flops,
                               10 other gates) and 5 repair buffers on the
                               slot copy's enable
Nets with changed pins         171
Nets routed in the last round  281: the 171, 82 single-pin nets without
                               wires, and 28 held nets released by the
                               router's report and the checks
Release 1.0 cells moved or     none (every one locked while the new cells
resized                        were placed; a check stops the script on a
                               resize)
Extracted slack after the ECO  setup +143.1 ps at SS, hold +16.5 ps at SS
                               and +5.3 ps at FF, no slew or capacitance
                               miss (the ECO's own extraction)
=============================  ==============================================

The sign-off figures of release 1.0 and release 1.1 are compared in the run
record signoff-offer-off. The new cells are marked in runs/eco-offer-off.png,
drawn by ``eco/eco_picture.py``.

6 Fourth attempt, stopped
=========================

The third attempt's layout failed sign-off LVS (run record
signoff-offer-off): held M2 wires over the new scan flops. The fourth
attempt (commit 9593921) routes again the held nets with wires over a new
cell. Its logic step took 504 s and 7,512 MB and reported::

    eco: Held nets over the new cells, routed again: 8 (owner_valid\[38\], u_ahb_regs/_0208_, u_ahb_regs/_0209_, u_ahb_regs/_0898_, u_ahb_regs/_3532_, clknet_port_reg_0_11111520, u_sched_out/net7266, u_sched_out/_0376_)
    eco: Placement and repair: 89 cells added, 179 nets to route
    check_guides: all 128654 nets have global routes

=====  =======================  ========  ==========  ===========================
Round  Nets routed (released)   Time      Peak        Result
=====  =======================  ========  ==========  ===========================
1      261 (0)                  1,864 s   13,948 MB   1 router violation
2      262 (1)                  931 s     14,023 MB   no router violation; check
                                                      (468 s, 11,250 MB): 25
                                                      misses, 19 held nets released
=====  =======================  ========  ==========  ===========================

Round 3 was stopped by hand at its start. It would have routed 179 changed
and 20 released nets, 199 in all, so the goal ``nets_rerouted`` (at most
190, the estimate of the Gauley-SCH specification, section 14.3) could no
longer be met by this attempt, whatever its routing gave.

7 What the rounds cost
======================

In both attempts the checks after each round found misses between a newly
routed net and held wiring that the router does not judge against held
special wires (corner spacing, end-of-line rules), and each miss releases a
held net. With 171 to 179 nets changed, a layout within the goal may release
at most 11 to 19 held nets. One way was tried and dropped (run drt-proto): the
router was given the fourth attempt's ``6_2_eco.odb`` with every held net as
an ordinary routed net, in the hope that it would judge its rules against
them and rip up only what it must. At 8 threads it assigned tracks to
650,041 vertical and 480,569 horizontal wires, every net of the block, so it
routes the whole block again from its guides and keeps no held wire; it was
stopped at its first pass. Not tried: placing the new cells where no held
wire runs over them on M1 or M2 (it would save up to the 8 nets that the
fourth attempt's logic step routes again). Section 8 mends the misses on the
routed side instead.

8 Fifth attempt: keep-outs on the routed side
=============================================

Most misses of the fourth attempt's check (probed on its round-2 database)
are M2 corner spacing between the via landing of a new ``cm_blocked`` net at
a link arbiter's M1 pin and an arbiter net's held M2 wire on the next track,
17 to 18 nm apart diagonally against the 20 nm of the rule; a few are
end-of-line misses on M3 and M4. The routed side can move, so commit 91499b1
routes release 1.1's rounds with ``eco/route.tcl`` (release 1.0's
``flow/eco.tcl`` stays as it is for ``make signoff``): the check of each
round turns a miss between a routed and a held net into a keep-out, an
obstruction over the gap grown by 10 nm on the miss's layer, which exists
only in the next round's routing session and overlaps the routed shape, so
the router moves it. The held net is released only on M1, over a pin with
shapes on that layer, at a gap inside an earlier round's keep-out, and for
the router's own violations. The rounds run at 12 threads, up to 6, and the
router stops after 24 iterations.

The stage started from the fourth attempt's logic database (its stamp was
valid: 89 cells added, 179 nets to route). A first start at 05:40 was
stopped after its first check, which released the held net of each extra
marker of a gap that it had just given a keep-out (an end-of-line miss
comes with up to three keep-out markers); the fix, in the same commit,
counts such markers as mended. The run of record, ``make eco-layout`` from
06:09 at commit 91499b1, went as follows (``build/eco/layout/reports/eco.txt``
and the stage's time files)::

    Routing of the changed nets, round 1: 128475 nets held, 0 released, 0 keep-outs, 261 left to the router, 1 router violations, 0 nets without wires
    Check of the routed nets, round 1: 261 nets in 11 areas, 1 router violations, 27 misses, 19 keep-outs and 1 held nets to release for the next round
    Routing of the changed nets, round 2: 128474 nets held, 1 released, 19 keep-outs, 262 left to the router, 0 router violations, 0 nets without wires
    Check of the routed nets, round 2: 262 nets in 11 areas, 0 router violations, 2 misses, 1 keep-outs and 1 held nets to release for the next round
    Routing of the changed nets, round 3: 128473 nets held, 2 released, 20 keep-outs, 263 left to the router, 0 router violations, 0 nets without wires
    Check of the routed nets, round 3: 263 nets in 11 areas, 0 router violations, 1 misses, 0 keep-outs and 1 held nets to release for the next round
    Routing of the changed nets, round 4: 128472 nets held, 3 released, 20 keep-outs, 264 left to the router, 1 router violations, 0 nets without wires
    Check of the routed nets, round 4: 264 nets in 11 areas, 1 router violations, 2 misses, 0 keep-outs and 1 held nets to release for the next round
    Routing of the changed nets, round 5: 128471 nets held, 4 released, 20 keep-outs, 265 left to the router, 0 router violations, 0 nets without wires
    Check of the routed nets, round 5: 265 nets in 11 areas, 0 router violations, 1 misses, 1 keep-outs and 0 held nets to release for the next round
    Routing of the changed nets, round 6: 128471 nets held, 4 released, 21 keep-outs, 265 left to the router, 0 router violations, 0 nets without wires
    Check of the routed nets, round 6: 265 nets in 11 areas, 0 router violations, 0 misses, 0 keep-outs and 0 held nets to release for the next round
    Pass 1, after the ECO, extracted
      ss   setup WNS    143.1 ps  TNS        0.0 ps  hold WNS     16.5 ps  TNS        0.0 ps
      ff   setup WNS    388.2 ps  TNS        0.0 ps  hold WNS      5.3 ps  TNS        0.0 ps
    Pass 1, after the ECO, extracted, SS and FF: 0 pins over the slew limit, 0 over the capacitance limit

=====  ========  ==========  ========  ==========
Round  Route     Peak        Check     Peak
=====  ========  ==========  ========  ==========
1      867 s     14,810 MB   353 s     11,859 MB
2      636 s     14,876 MB   367 s     11,883 MB
3      741 s     14,895 MB   373 s     11,762 MB
4      952 s     14,984 MB   327 s     11,574 MB
5      620 s     14,960 MB   296 s     11,345 MB
6      574 s     14,890 MB   299 s     11,318 MB
=====  ========  ==========  ========  ==========

make reported ``eco_route: done in 6731 s, peak memory 14632 MB``; the
step after the routing took 329 s and 4,378 MB. The 21 keep-outs mended 25
of the first round's misses at once. Four held nets were released, 183
nets rerouted in all by the script's count (179 changed, 4 released):

* ``u_cm[1].u_link[2].u_arbiter/_035_``: the router's M2 short with
  ``eco_offer_enable_1`` in round 1;
* ``net7529`` and ``u_cm[7].u_link[5].u_arbiter/_002_``: corner spacing to
  ``cm_blocked[40]`` and ``cm_blocked[62]`` again, inside the keep-out of an
  earlier round;
* ``u_cm[7].u_link[5].u_arbiter/net9817``: the router's M2 short with the
  released ``_002_`` in round 4. The keep-out of round 2 for
  ``cm_blocked[62]`` still stood beside ``_002_``'s pin, though ``_002_``
  was no longer held; a keep-out whose held net has been released serves
  nothing, and dropping it is a change for a later ECO (listed in the
  release notes).

The link arbiters of ``u_cm[7].u_link[5]`` and their neighbours took three
of the last four misses; the sixth round, the last that the stage allows,
was the first without one. The sign-off of this layout is run record
signoff-offer-off, section 6.
