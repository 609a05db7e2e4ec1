.. ===========================================================================
.. signoff-release-1-2.rst : sign-off runs of release 1.2
.. ===========================================================================

==========================================
signoff-release-1-2: release 1.2 sign-off
==========================================

1 Layout
========

The layout is the ECO's third start on release 1.1's rebuilt database (run
record eco-release-1-2, section 4.4; ECO script of commit 625fbd3): 31 cells
added, 8 removed, routed in three rounds with one held net released.

2 First recorded run
====================

``make release-1.2 SIGNOFF_FLAGS=--record`` with the configuration of commit
b015975 ended in SIGNOFF FAIL, 27 checks passed. The goals were met, and two
checks failed on the configuration, not on the layout:

* frozen, placement: the 8 gates in front of the ``gt_we`` registers, which
  the ECO removes by design, counted as changes of release 1.1's placement.
  They are now listed under ``[frozen] except``.
* crossings, unlisted in ``shift``: ``rst_n`` into
  ``u_reset_sync.stage1``. With ``scan_en`` no longer held in ``shift``,
  the first stage's D input is live behind its scan mux. A ``[[crossing]]``
  entry of scheme ``reset`` for ``shift`` now lists it, and the check judges
  that the raw reset reaches only the synchronizer.

The own floorplan check failed as well: its trace from each scan enable back
to ``scan_en`` passed buffers only, and 25 scan enables lie behind the 5
HB1xp67 delay cells of the ECO. It now passes HB cells too. On a copy of the
layout with one of those delay cells swapped for an inverter it fails::

    FAIL scan connections             1 scan flops with SE not from scan_en or SI open

On the release 1.2 layout and on release 1.0's it passes. The 24 figures that
this run wrote to ``runs/signoff.csv`` were dropped.

3 Recorded run
==============

The same command with the configuration of commit e1e8179, on the same
layout, 04:26 to 05:17:

::

    SIGNOFF PASS gauley_sch-release_1_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its 24 figures are the release 1.2 rows of ``runs/signoff.csv``. The table
gives the main ones against release 1.1's (run record signoff-offer-off,
section 6).

==============================  ==========================  ==================
Figure                          Release 1.2                 Release 1.1
==============================  ==========================  ==================
Setup WNS, func, SS/TT/FF       +143.1 / +323.0 / +385.5    +143.1 / +323.2 /
                                ps                          +385.9 ps
Hold WNS, func, SS/TT/FF        +13.6 / +10.5 / +4.0 ps     +14.5 / +10.5 /
                                                            +3.8 ps
Hold WNS, shift, FF             +2.7 ps (``scan_en`` to a   not timed from
                                scan enable of IM 7)        ``scan_en``
Setup WNS, shift, SS            +860.2 ps (``rst_n``)       +861.3 ps
Goals                           31 cells added (36), 80     89 (100), 183
                                nets rerouted (114),        (190), +143.1 ps
                                +143.07 ps (+118)
Placed cells                    128,126                     128,103
Port register skew, SS          39.1 ps                     39.1 ps
Power, workload at TT           109.2 mW                    109.2 mW
Static IR drop                  1.94%                       1.94%
==============================  ==========================  ==================

The hold figure of ``shift`` at FF, +2.7 ps from ``scan_en`` to
``u_im[7].u_group_table/rdata[6]``, is below the ECO's own estimate of
+5.3 ps for the same pin, so the margin of the scan enables that the delay
cells mended is thin. It passes the limit of 0.

4 Own checks and burst run
==========================

The rest of the same ``make`` on the same layout:

==================  ======  ==================================================
Check               Result  Note
==================  ======  ==================================================
scan_shift          PASS    16 chains flushed on the final netlist
xprop               PASS    no control output unknown after reset
clock_tree          PASS
hold_buffers        PASS
slvt_share          PASS
floorplan           PASS    with the trace through HB cells (section 2)
r12-window          FAIL    MC_WINDOW 2 passes; 4 and 8 fail (section 6.3 of
                            the interface, listed open)
r12-prefetch-equiv  PASS    enqueue at MC_WINDOW 2 equal to release 1.1's but
                            for ``desc_ready``, ``gt_ce`` and ``gt_we``
==================  ======  ==================================================

The burst run's first misses::

    ERROR cycle 240: slot 219: IM 0 granted 3 heads with 14 cells waiting 32 cycles, expected 4 (section 6.3)
    MC_WINDOW 4: BENCH FAIL
    ERROR cycle 256: slot 235: IM 0 granted 5 heads with 8 cells waiting 32 cycles, expected 8 (section 6.3)
    MC_WINDOW 8: BENCH FAIL

``make`` therefore ends with an error, by the burst run alone.

5 Release run before the read-ahead
===================================

``signoff run signoff/gauley_sch-release_1_2.toml --release`` on the same
layout and the patch of commit f94e541, 05:33 to 06:24:

::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS gauley_sch-release_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The prefetch read-ahead (run record bench-release-1-2, section 4) then
changed the patch, so this run is not the one of record.

6 Release run of record
=======================

The patch of commit 3e25610 changes the enqueue unit at MC_WINDOW above 2
only, and ``make r12-prefetch-equiv`` proves the unit at MC_WINDOW = 2 equal
to release 1.1's but for ``desc_ready``, ``gt_ce`` and ``gt_we``, as before.
The layout stays that of section 1. The copy was synthesised again (354 s),
and ``signoff run signoff/gauley_sch-release_1_2.toml --release`` ran on it
from 06:33 to 07:24, with the figures of section 3 in ``runs/signoff.csv``
to compare against:

::

    PASS  frozen       5 of 5 items passed, 591 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS gauley_sch-release_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every layout figure equals section 3's. The synthesis of the new copy has
124,401 cells against 124,937 (within the record's 2%), and the equivalence
check proved the layout equal to it. Mutants are 30 of 30 and 19 of 20 (3
control mutants proved equivalent, 2 before), coverage 100% of 823 lines and
98.3% of 301 branches. ``make r12-window`` on this copy: MC_WINDOW 2 passes;
4 and 8 fail on their grant checks only, and the HEADS check finds none of
96 snapshots short at 2, 4 and 8 (run record bench-release-1-2, section 4).

7 Hand-off
==========

``make handoff HANDOFF_RELEASE=1.2 HANDOFF_RUN=signoff-release-1-2`` built
the views from the layout with the copy's constraints, so that ``scan_en``
is timed in the ``shift`` reports. It read the parasitics of the run of
section 5, copied to a folder of their own so that the run of section 6
could start beside it; the SPEF files are the same for every run of this
layout but for the ``*DATE`` line (the SS files of sections 5 and 6 differ
in that line alone). The hand-off took about 24 minutes at 3 jobs, beside
the synthesis and the burst run, and every check passed::

    PASS views_SS
    PASS views_TT
    PASS views_FF
    PASS spef_SS
    PASS sdc_func
    PASS sdc_shift

The three SPEF files are one file, checked once. ``scan_en`` in the
``shift`` reports:

::

    Ports            Dir   Bits   Budget      Setup  Setup bit                  Hold  Hold bit             Unconstrained
    scan_en          in       1     4000     4062.1  scan_en                    26.5  scan_en              0      (SS)
    scan_en          in       1     4000     4670.3  scan_en                     2.7  scan_en              0      (FF)

The port registers' clock arrivals moved by at most 0.1 ps against release
1.1's (``handoff/insertion_delay.csv``).
