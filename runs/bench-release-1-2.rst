.. ===========================================================================
.. bench-release-1-2.rst : bench, mutants and coverage of release 1.2
.. ===========================================================================

=================================================================
bench-release-1-2: the reset-entry and prefetch mends on the copy
=================================================================

1 Runs
======

``make r12-src`` applied ``eco/release_1_2.patch`` on top of release 1.1's
patch to a copy under ``build/release-1.2/src``, and the sign-off command ran
on it with ``signoff/gauley_sch-release_1_2.toml``::

    make r12-bench                                   # --only lock,design,bench
    signoff run ... -j 6 --only lock,design,bench,mutants
    signoff run ... -j 6 --only coverage
    make r12-window                                  # burst run at MC_WINDOW = 2, 4, 8
    make r12-prefetch-equiv                          # enqueue unit at MC_WINDOW = 2

The new checks were written from the Gauley-SCH interface (sections 6.3, 8,
9.4 and 11), not from the RTL. The same bench was also run on release 1.1's
copy (the patch's RTL left out), on which each check of a fault must fail.

======================  =====================================  ==============
Check                   On release 1.1's copy                  On release
                                                               1.2's copy
======================  =====================================  ==============
Sign-off bench, 12      ``reset_phases`` fails: desc_ready     All 12 pass
runs                    high after edge 3 of the reset entry,  (9.9 s of
                        so a descriptor is taken at edge 4,    simulation,
                        after the internal reset asserted at   8.5 s before)
                        edge 3 (19 times)
Group high word at      OKAY at edge 3, but the cell of IM 0   OKAY at edge 3,
reset entry, address    reaches the OMs of the old entry       new entry in
phase at edge 1         (with ``+keep_going``)                 every copy
Same, edges 0 and 2     Pass (OKAY and written; ERROR and      Pass
                        nothing written)
Streams in reset        ``grant_valid 1f`` in the cycle after  Pass
                        edge 3, internal reset asserted at
                        edge 3 (3 times, ``+keep_going``)
Burst head supply       Pass at 2, fails at 4 and 8            Pass at 2,
(``r12-window``)                                               fails at 4
                                                               and 8
======================  =====================================  ==============

The first-access run's strict check had encoded the old reset table
(``desc_ready`` still high after edge 3) and now requires it high after edge
2, so that the last descriptor is taken at edge 3. The discard sweep lets
``rst_n`` fall at each of the 16 slot cycles with a queued group moved to a
disjoint OM; in 4 of them a discard grant was at the pins after edge 1.

Mutants: 30 of 30 and 19 of 20 in control logic caught. The survivor is
release 1.0's (the matcher's resolve-cycle decode stuck at 1). Coverage: 100%
of lines (817), 98.3% of branches (288 of 293). Both pass.

2 Prefetch at MC_WINDOW = 2
===========================

``scripts/prefetch_equiv.sh`` proves release 1.2's ``gsch_enqueue`` equal to
release 1.1's at MC_WINDOW = 2 with Yosys (``equiv_simple`` and
``equiv_induct``). Only ``desc_ready``, ``gt_ce`` and ``gt_we`` stay unproven,
the three mended registers, and the check passes when exactly these are
left. At MC_WINDOW = 8 it fails as it should: ``fetch_lookup``,
``lookup_issue``, ``ring_read`` and the fetch entry fields are also left
unproven. So the deeper prefetch changes no logic of the MC_WINDOW = 2 block,
and the layout needs no change for it.

3 Burst head supply
===================

The burst run (``+test=burst``) gives each IM the load of the interface's
section 6.3 at each of the 16 places in the slot, 10 slots each, with every
LIMIT at 63 and each credit returned 3 cycles after its cell. It counts the
heads granted per IM and snapshot against the live cells 32 cycles old or
more, and HEADS per slot over slots 4 to 9 of each burst (8 x MC_WINDOW when
every IM presents a full window). At its end it compares HEADS with
MC_GRANTS, and that check did not fail in any run.

=========================  ==========================  ==========================
MC_WINDOW, prefetch depth  HEADS per slot by place     First miss
=========================  ==========================  ==========================
8, depth 2 (release 1.1)   38.9 to 46.0 (56.0 at 4)    IM 0 granted 6 heads with
                                                       8 cells waiting 32 cycles
8, depth 4 (release 1.2)   45.7 to 56.0                IM 0 granted 5 heads with
                                                       8 cells waiting 32 cycles
8, depth 8 (trial only)    48.0 to 59.4                same place
4, depth 2 (both)          27.4 to 32.0                IM 0 granted 3 heads with
                                                       14 cells waiting
4, depth 4 (trial only)    27.4 to 32.0                same place
2, depth 2 (both)          16.0 at every place         none
=========================  ==========================  ==========================

The deeper prefetch raises the supply at MC_WINDOW = 8 by about 10 heads per
slot, but the rule is still missed at 4 and 8, and a depth of 8 does no
better than 4: the prefetch depth is no longer the limit. A trace of IM 0's
enqueue unit at MC_WINDOW = 8 (depth 4, first place) shows where the cells
go. With 8 heads valid, the window count falls at commit by only 3, 4, 5, 6
and 7 in the first slots of the burst, and by 7 in most slots of the later
places, so fewer heads retire than are presented. The window then stays full
until commit, ring reads wait, and with eight ring writes per slot the queue
port has no spare cycle to catch up: the ring holds 15 cells at the snapshot
at which only 5 heads are presented. Under this load the heads of one IM all
go to one OM. Why fewer heads retire than are presented, while the final
comparison of HEADS with MC_GRANTS passes, was not settled. The rule's load
assumes that every head is granted in full, so the run cannot yet tell
whether a depth of 4 alone meets the rule under that assumption.

4 Prefetch read-ahead
=====================

A trace of IM 0 at MC_WINDOW = 8, in a scratch copy with probes, settled the
limit. A ring read was issued only while the window count plus the cells in
flight stayed under 2 x MC_WINDOW entries, so a cell held a window entry from
the moment it was read. To present MC_WINDOW heads at a snapshot the window
must be full at the commit before it, so no read for the next heads could
start before the commit in cycle 13. A read reaches the window 7 cycles later
and no entry is free before the held slots are released after cycle 3, so
the next snapshot's reads had to fit into cycles 14 to 6 of the queue port,
where the ring writes have priority. Depending on the burst's place, the
writes took most of those cycles: in the slot from cycle 219 the port made
10 writes and 6 reads, and the snapshot of slot 235 presented 5 heads with 8
cells 32 cycles old or more. A deeper fetch buffer could not help, since the
same condition held back the reads that would fill it.

The mend lets ring reads run up to MC_WINDOW - 2 cells ahead of window room,
into a fetch buffer of MC_WINDOW entries. A prefetch lookup waits until a
window entry will be free when its result arrives (free entries, held ones
counted as free from cycle 1, less the lookups in flight), and descriptor
lookups take the group-table port meanwhile. The discard queue grows to
2 x MC_WINDOW - 2 entries, and the fetch pointers wrap at the buffer's depth,
which the depth of MC_WINDOW / 2 did not do at 6 and 7. At MC_WINDOW = 2
nothing is read ahead: ``make r12-prefetch-equiv`` still proves the enqueue
unit equal to release 1.1's but for ``desc_ready``, ``gt_ce`` and ``gt_we``.

The burst run now also reads HEADS in every slot of each burst and checks
its rise at each snapshot against the sum over IMs of the heads that the
rule asks for. That check rests on the HEADS register, not on the grants.
It fails before the mend and passes after it (``tb/burst_window.sh`` with
``+keep_going``):

=========  =================================  ===============================
MC_WINDOW  Before (release 1.2 copy of        After (read-ahead)
           commit f94e541)
=========  =================================  ===============================
2          16.0 heads per slot, 0 of 96       16.0, 0 of 96 short, BENCH PASS
           snapshots short, BENCH PASS
4          22 of 96 snapshots short, 271      32.0 at every place, 0 of 96
           errors                             short; 1 error
8          19 of 96 snapshots short, 260      52.0 to 64.0 by place, 0 of 96
           errors                             short; 49 errors
=========  =================================  ===============================

The errors left after the mend are the grant checks. At MC_WINDOW = 4, HEADS
ends 8 over MC_GRANTS (10,248 against 10,240): one head per IM is not
granted in the first full slot of the run. At MC_WINDOW = 8 the run reports
49 errors, and each of the 40 printed is an IM granted 7 of its 8 heads; a
scratch copy of the bench that logs the heads presented found 48 such
misses, each one head short of those presented, and HEADS over MC_GRANTS at
the end. Each is the matcher, not the enqueue unit: in the first burst after reset every uplink's grant pointer is equal,
so the three request-grant-accept rounds match 3, then 4, 5, 6, 7 and 8 of
the 8 heads in successive slots, and later a slot with fewer heads moves the
pointers so that the rounds sometimes match 7 of 8. The head left over is
presented again, and the next cell of the same port then waits behind it
(interface, section 5.3). The rule's load assumes that every head is granted
in full; the interface's section 6.3 now says that the three rounds do not
always find those grants at MC_WINDOW = 4 and 8.

The sign-off bench's 12 runs passed on the mended copy at MC_WINDOW = 2, and
also at 4 and 8 but for ``mcast_cover``, which failed at both before the mend,
passes at 4 after it, and at 8 still fails on 25 grants of one head fewer
than presented.

5 Not done, weaknesses
======================

* The burst run fails at MC_WINDOW = 4 and 8 on release 1.2's copy, on its
  grant checks (section 4). It stays in, as a listed miss of ``make
  r12-window``. The matcher's shortfall at 4 and 8 is not mended.
* The grant checks count granted heads, not presented ones, so where a
  presented head is not granted they are stricter than the rule. The HEADS
  check is a sum over IMs, so one IM that presents more than it must can
  hide another's shortfall; under the symmetric burst load each IM must
  present a full window for the sum to be met.
* The read-ahead adds a count of free window entries in front of the
  group-table port's enables. Its timing at MC_WINDOW above 2 was not
  checked, and windows of 3, 5, 6 and 7 were not run.
* The bench stops at its first error, so on release 1.1's copy the group
  write and stream checks fail only with ``+keep_going``, after the
  desc_ready check.
* For a reset entry with committed beats pending, ``desc_ready`` is checked
  against the later assertion only, because the interface gives no exact
  edge for it.
