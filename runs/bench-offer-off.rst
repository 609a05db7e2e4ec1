.. ===========================================================================
.. bench-offer-off.rst : bench, mutants and coverage of release 1.1
.. ===========================================================================

==========================================================
bench-offer-off: the OFFER_OFF change on the patched copy
==========================================================

1 Runs
======

The patch ``eco/offer_off.patch`` was applied by ``make eco-src`` to a copy of
release 1.0's RTL and bench under ``build/eco/src``, and the sign-off command
ran on that copy with the release 1.1 configuration
(``signoff/gauley_sch-offer_off.toml``)::

    make eco-bench       # --only lock,design,bench
    make eco-mutants     # --only lock,design,bench,mutants
    make eco-coverage    # --only coverage

All twelve runs passed, in 21.4 s together (``offer`` 6.8 s, up from 2.1 s).
No run was added and the ``workload`` run is unchanged, so the power figure
still comes from the same traffic.

2 Figures
=========

The figures with the bit at 0 and at 1 are given below. The 90% uniform
unicast load with the bit at 1 runs in ``offer`` with the method of
``workload`` (150 slots of warm-up, 1,000 measured).

=======================================  =================  =================
Figure                                   OFFER_OFF = 0      OFFER_OFF = 1
=======================================  =================  =================
Unicast carried at 90% load              100.1%             100.13%
Snapshot to last beat                    21 cycles          21 cycles
Backlog at the end of the window         326 cells          631 cells
Cells from offers, exactly predicted     443 (``offer``),   0 (2,257 offers
slots                                    2,094              withheld)
                                         (``workload``)
=======================================  =================  =================

The offer round carries little of the uniform unicast load: the same share is
carried without it, and the backlog at the end of the window roughly doubles.

In the ``offer`` run, 24 CTRL writes flip the bit both ways, each completing
its data phase one cycle before the snapshot edge or at it, and each is read
back. Every one of the four cases had a switch with offers to make on both
sides (6, 6, 5 and 5 of 6). The run fails if the offer round schedules no
cell with the bit at 0 or any cell with it at 1.

3 Checks seen failing
=====================

Each new check was seen failing on a changed copy under ``build/eco/src``,
which ``make eco-src`` then restored.

===============================  ============================================
Change to the copy               Result
===============================  ============================================
Bit copied in cycle 1, not 0     ``offer`` fails at cycle 8496: the slot of
                                 a write ending in the snapshot cycle matched
                                 with the wrong copy
Gate on ``cm_blocked`` removed   ``offer`` fails (3 cells from offers with the
                                 bit at 1 in slot 8347), ``framing`` fails
Reset of OFFER_OFF lost          ``offer`` and ``first_access`` fail: CTRL
                                 reads 0x2 where 0 is expected
===============================  ============================================

4 Mutants and coverage
======================

Mutants: 30 of 30 caught (bar 85%) and 19 of 20 in control logic (bar 70%).
No drawn mutant lies in the new logic. Mutant 3 is on the ``cm_blocked``
line but in release 1.0's term ``any_req & ~any_gnt``, and ``workload``
catches it. The survivor is release 1.0's (the matcher's resolve-cycle
compare stuck at 1), explained in section 12.2 of the Gauley-SCH
specification.

Coverage: 100% of lines (821 of 821) and 98.3% of branches (290 of 295).
Every new line and branch is reached. The five missed branches are release
1.0's ``slot_run`` else-arms of the matcher's results.
