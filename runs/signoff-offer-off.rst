.. ===========================================================================
.. signoff-offer-off.rst : sign-off of the release 1.1 layout
.. ===========================================================================

==============================================
signoff-offer-off: sign-off of release 1.1
==============================================

1 Runs
======

The layout of the third ECO attempt (run record eco-offer-off, section 4) was
judged by ``make release-1.1 PICTURE_RUN=eco-offer-off SIGNOFF_FLAGS="--record
-j 6"`` at commit a1d5df8 (the whole run of ``signoff/gauley_sch-offer_off.toml``
in ``func`` and ``shift``, then the own checks), from 02:08. Ten minutes after
it started, ``signoff run signoff/gauley_sch-offer_off.toml --release -j 4
--out build/signoff-release-1.1`` ran beside it on the same layout.

2 Result
========

Every check that had reported when this record was written passed except
LVS, in both runs::

    PASS  equiv        6 of 6 items passed, 385 s
    PASS  frozen       4 of 4 items passed, 774 s
    PASS  bench        15 of 15 items passed, 793 s
    ...
    FAIL  lvs          6 of 7 items passed, 1820 s
            fail shorts: 2 shorts: owner_valid[38] to the inside of u_ahb_regs/offer_off_slot$_SDFFE_PP0P_, the inside of u_ahb_regs/offer_off$_SDFFE_PP0P_ to u_ahb_regs/_0209_
    ...
    PASS  drc          3 of 3 items passed, 3343 s
    PASS  slack        36 of 36 items passed, 2585 s

The equivalence check proved the ECO's netlist equal to the patched
synthesis (with ``scan_en`` at 0), and the frozen check found release 1.0's
placement, pins, pin order and outline unchanged.

So release 1.1 is **not signed off**. The two shorts are held wires of
release 1.0 on M2 that run over the two new scan flops, whose master
(SDFHx1) has M2 shapes of its own. The ECO placed the flops in free sites
without looking at the wiring above them; the router judges only the nets
that it routes, and the ECO's check of each round counts only markers
between a routed net and a held one, so a held wire over a cell's internal
shapes passed both.

3 Fix
=====

Commit 9593921 adds ``eco/held_over_new.tcl``: after placement the ECO finds
the held nets with a wire or via enclosure over a new cell on M1, or on M2
where the cell's master has M2 shapes, takes their wires away and routes
them with the changed nets. On the third attempt's final database it names
six nets, the two of the LVS shorts among them, and exits with 1::

    held_over_new: 6 held nets over 89 new cells: {owner_valid\[38\]} u_ahb_regs/_0209_ u_ahb_regs/_0898_ clknet_port_reg_0_11111520 u_sched_out/net7266 u_sched_out/_0376_

The fourth attempt of the ECO with this fix started at 03:10 and had not
ended when this record was written. Its logic step routed 8 held nets
again (``owner_valid[38]``, ``u_ahb_regs/_0208_``, ``u_ahb_regs/_0209_``,
``u_ahb_regs/_0898_``, ``u_ahb_regs/_3532_``, ``clknet_port_reg_0_11111520``,
``u_sched_out/net7266``, ``u_sched_out/_0376_``), 179 nets in all, and
passed the check of guides.

4 Runs stopped
==============

The recorded whole run did not end. At 03:16, with the release run (12.5 GB)
and the fourth attempt's logic step (7.5 GB) beside it, the out-of-memory
killer stopped its main process at 14.0 GB::

    Out of memory: Killed process 4298 (python3) total-vm:18215848kB, anon-rss:14012208kB, file-rss:1288kB, shmem-rss:0kB, UID:0 pgtables:28616kB oom_score_adj:0

The checks that had reported by then are those of section 2; routing,
timing, goals and record had not. It wrote no rows to runs/signoff.csv. The
own checks that ``make release-1.1`` then started needed the GDS, and so
the ECO's routing stage, whose input the fourth attempt had just changed:
make started a second routing of the same folder beside the fourth attempt's,
and it was stopped by hand after seven minutes, before it wrote any result.
So no own check ran on the third attempt's layout. Starting a new ECO
beside two sign-off runs was the fault; a sign-off run of this block needs
about 14 GB.

5 Release run
=============

The release run (``--release``, ``-j 4``, its own ``--out``) on the third
attempt's layout ran to its end in 6,874 s at 19,377 MB and ended in
SIGNOFF FAIL::

    FAIL  routing      5 of 6 items passed, 6830 s
            fail rules/Short/M2: 3 in .../signoff-release-1.1/routing/violations.txt: inst:u_ahb_regs/offer_off$_SDFFE_PP0P_ and u_ahb_regs/_0209_ at 224.018 36.873 um, inst:u_ahb_regs/offer_off$_SDFFE_PP0P_ and u_ahb_regs/_0209_ at 224.669 36.873 um, inst:u_ahb_regs/offer_off_slot$_SDFFE_PP0P_ and owner_valid[38] at 191.862 93.231 um
    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 197 (at most 190)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gauley_sch-offer_off: run once with --record, and commit it
    SIGNOFF FAIL gauley_sch-offer_off (not signed off): 26 passed; failed: routing, lvs, goals, record; not applicable: antenna, rebuilt, levels, faults

The routing shorts are those of LVS. The goal ``nets_rerouted`` fails: the
sign-off counts 197 rerouted nets against the estimate of 190 made before
the run (Gauley-SCH specification, section 14.3). The estimate did not
allow for held nets that the routing rounds release; 171 nets had changed
pins, and the rounds released 28 more. The goal stays at the estimate. The
record check has no rows to compare with, since the recorded run did not
end. Its other figures: setup slack +143.1 ps at SS, hold +4.1 ps (worst,
all corners), 17,760 um2 of cells, 1,031,700 um of wire, 109.24 mW, and on
the patched bench 100.13% carried in 21 cycles with OFFER_OFF at 1.

So a passing release 1.1 must route at most 19 held nets again beyond the
171 changed ones. The fourth attempt routes 8 of them up front; how many its
rounds release was not known when this was written.

6 Sign-off of the fifth attempt
===============================

The fifth attempt's layout (run record eco-offer-off, section 8; scripts of
commit 91499b1) was judged by ``make release-1.1 PICTURE_RUN=eco-offer-off
SIGNOFF_FLAGS="--record -j 4"`` from 08:01, alone on the machine but for the
release run: the GDS and picture of the layout, then the whole run of
``signoff/gauley_sch-offer_off.toml`` in ``func`` and ``shift`` with
``--record``, then the own checks. Six minutes in, ``signoff run
signoff/gauley_sch-offer_off.toml --release -j 4 --out
build/signoff-release-1.1`` started beside it on the same layout.

The recorded whole run ended at 09:41 (about 5,950 s)::

    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gauley_sch-offer_off: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and its rows were committed (commit 0000329). The release run ended at
09:46 (5,922 s), after those rows had been written, and compared its figures
with them::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 65 s
    PASS  structure    7 of 7 items passed, 125 s
    PASS  design       14 of 14 items passed, 166 s
    PASS  placement    4 of 4 items passed, 284 s
    PASS  equiv        6 of 6 items passed, 397 s
    PASS  crossings    3 of 3 items passed, 448 s
    PASS  frozen       4 of 4 items passed, 595 s
    PASS  lvs          7 of 7 items passed, 1829 s
    PASS  grid         7 of 7 items passed, 2142 s
    PASS  bench        15 of 15 items passed, 2258 s
    PASS  coverage     3 of 3 items passed, 2275 s
    PASS  power        3 of 3 items passed, 2544 s
    PASS  ir           2 of 2 items passed, 3138 s
    PASS  gatesim      24 of 24 items passed, 3194 s
    PASS  macros       11 of 11 items passed, 3531 s
    PASS  electrical   13 of 13 items passed, 3792 s
    PASS  parasitics   3 of 3 items passed, 3798 s
    PASS  slack        36 of 36 items passed, 3806 s
    PASS  corners      11 of 11 items passed, 3806 s
    PASS  drc          3 of 3 items passed, 4708 s
    PASS  exceptions   3 of 3 items passed, 4765 s
    PASS  constrained  19 of 19 items passed, 4767 s
    PASS  clocks       10 of 10 items passed, 4767 s
    PASS  sdc          22 of 22 items passed, 4768 s
    PASS  rtl          6 of 6 items passed, 4972 s
    PASS  routing      6 of 6 items passed, 5728 s
    PASS  mutants      2 of 2 items passed, 5917 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS gauley_sch-offer_off: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs gave the same figures. From the recorded run's report:

===============================  ===========================================
Figure                           Release 1.1 (release 1.0, run signoff-release)
===============================  ===========================================
Cells added, removed, resized,   89, 0, 0, 0 (goal: at most 100 added)
moved (frozen)
Nets rerouted (frozen)           183 (goal: at most 190)
Placement, pins, pin order,      0 changes each
outline (frozen)
Setup slack, func (worst of      +143.1 ps at SS, +323.2 at TT, +385.9 at FF
register and output paths)       (+143.0, +324.3, +385.3)
Hold slack, func                 +14.5 ps at SS, +10.5 at TT, +3.8 at FF
                                 (+13.6, +11.6, +4.4)
Port register skew, SS           39.1 ps (38.9)
Routing, LVS                     0 opens of 128,736 signal nets, 0 shorts, 0
                                 rule violations
Cell area, wire                  17,760 um2, 1,031,730 um
Power, IR drop (workload, TT)    109.24 mW; 1.94% on VDD, 1.87% on VSS
Bench                            all runs pass; 100.1% carried in 21 cycles
                                 at OFFER_OFF 0, 100.13% in 21 at OFFER_OFF 1
Mutants, coverage                30 of 30 and 19 of 20; 100% of lines, 98.3%
                                 of branches (patched copy)
===============================  ===========================================

The worst hold path at FF is the input ``credit_return[13]`` into
``u_sched_out/credit_q[13]`` (+3.8 ps). The surviving control mutant (``slot_cycle == CYC_RESOLVE`` stuck at 1 in
a matcher's won count) lies outside the new logic.
