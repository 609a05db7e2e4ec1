.. ===========================================================================
.. xprop-trace.rst : unknown desc_ready in the netlist reset check
.. ===========================================================================

==================================
xprop-trace: won after power-up
==================================

1 Cause
=======

The four-state reset check fails on the synthesized netlist because
``desc_ready`` is X from the 17th cycle after the release to the end of the
run. The RTL passes the same check once the Icarus-only rewrites are applied.
Without them, Icarus cannot compile the RTL.

The X starts in the matcher's ``won`` counters, which have no reset. The first
snapshot clears them (``gsch_matcher.sv`` line 368), but synthesis merges that
clear into the round adder. For ``won[5][0]`` of ``u_im[0].u_matcher`` the flop
input is ``OA21(QN, a, NAND(QN, b))``, and in the snapshot cycle ``a`` is 0
and ``b`` is 1. The input is then ``QN & ~QN``, which is 0 in silicon and X
in simulation. The counter stays X through the slot, ``res_uc_won`` takes it
at cycle 11, the enqueue unit subtracts it from ``uc_count`` at commit, and
``uc_full`` makes ``desc_ready`` X. Nothing clears ``uc_count`` again before
the next reset.

The flop trace below is from the unpatched netlist (cycles after the release,
first snapshot at cycle 2).

::

   14 toX u_im[0].u_matcher.res_uc_won[15]$_SDFFE_PP0P_
   15 toX u_im[0].u_enqueue.copy_last[0]
   16 toX u_im[0].u_enqueue.uc_count[50]$_SDFF_PP0_
   PROBE cycle 2 slot_cycle 0 slot_run 1 _00468_=x _04164_=0 _04159_=1 _04165_=x _01102_=x

2 Classification
================

This is simulation pessimism. Every power-up value gives the same outputs.

The netlist was run with settable flop models, from all zeros, all ones and
six random states, with the macro contents also filled. Every ``won`` bit was
0 after the first snapshot. The output record of every run matched exactly,
both for the check's own stimulus and for a run with START set, a group
written, and unicast and multicast cells (607 grants, 27 multicast). When
only the 192 ``won`` flops were given 0/1 values at the end of reset, with
every other flop still X, ``desc_ready`` was never X.

3 Fix
=====

The matcher's internal reset loads the slot state as a snapshot does
(``if (snapshot | core_rst)``). A narrower change that clears only ``won``
in reset was also synthesized and passes the check.

The results are given in the following table.

================================  ==============  ==============  ==============
Result                            Frozen RTL      Slot state      won only
================================  ==============  ==============  ==============
check_xprop, netlist              FAIL (283)      PASS            PASS
check_xprop, RTL in Icarus        does not        does not        not run
                                  compile         compile
check_xprop, RTL with rewrites    PASS            PASS            not run
Cells (with 16 macros)            125,227         125,907         125,108
Area, um2 (with macros)           23,695.1        23,712.3        23,715.4
Flops                             18,653          18,653          18,653
Bench (lock, design, bench)       pass            pass            pass
================================  ==============  ==============  ==============

Not checked: gate simulation of the bench, equivalence and timing of the
patched netlists. Section 7 of the specification still states that the
round-loop registers loaded at each snapshot have no reset.

4 Status
========

The fix changes the netlist, so it is not in the routed layout of this pass,
which was built from the RTL of commit 5e5e57e. The check stays open in the
pending list with this cause.
