.. ===========================================================================
.. eco-release-1-2.rst : the release 1.2 ECO on release 1.1's database
.. ===========================================================================

============================================================
eco-release-1-2: release 1.2's ECO on release 1.1's database
============================================================

1 Start database
================

The build folder was empty at the start. A clean clone of commit 03940dc
(release 1.1's scripts, release 1.0's RTL and flow) ran one ``make
eco-layout`` from an empty build folder, at the pinned thread counts, with a
bench run, the bench's mutants and coverage and trials beside it. It rebuilt
release 1.0's and release 1.1's routed databases byte for byte.

====================  ===========  ============  ==============================
Stage                 Time         Peak memory   Run signoff-release or
                                                 eco-offer-off
====================  ===========  ============  ==============================
Synthesis             328 s        601 MB        269 s
Floorplan, scan,      23 s         553 MB        17 s
grid
Global placement      797 s        1,867 MB      795 s
Placement             124 s        1,232 MB      119 s
Scan stitching        16 s         547 MB        14 s
Clock tree            1,122 s      3,109 MB      1,070 s
Global routing        608 s        5,148 MB      613 s
Detailed routing      4,261 s      39,131 MB     4,143 s, 39,131 MB
Fill                  133 s        2,572 MB      130 s
ECO, two passes       2,862 s      12,670 MB     2,237 s and 666 s
Release 1.1 logic     325 s        7,515 MB      525 s
Release 1.1 routing   4,046 s      14,713 MB     6,731 s, 14,632 MB
(6 rounds)
All, one make         14,646 s     39,131 MB
====================  ===========  ============  ==============================

::

    bc629b392548f33c034bc0686bb5311a571947da16db0471cfd3dfd71bfde9de  build/backend/6_final.odb
    97837c56d51b9c9c1d97d17a07cef5b1f24483f9861768ad0c6a459162474be1  build/eco/layout/6_final.odb

Both are the sha256 of the databases of record. Release 1.1's routing rounds
gave the same keep-outs and released nets as in run eco-offer-off
(round 1: 19 keep-outs, 1 held net released; 21 keep-outs and 4 released
nets by round 6).

2 Scan enable in shift
======================

With the case analysis on ``scan_en`` taken off the shift constraints,
OpenROAD timed release 1.0's database with its own extraction read for both
corners. Setup from ``scan_en`` has more than 4 ns to spare (4,034.7 ps at SS,
over a tree of about twenty BUFx16f and BUFx24 stages), but ten scan enables
on one net of IM 6, the rdata registers of its group table and multicast
queue beside the SRAMs, miss hold at FF:

::

    u_im[6].u_mcast_queue/rdata[2]$_DFFE_PP_/SE   229.02  223.93   -5.09 (VIOLATED)
    u_im[6].u_mcast_queue/rdata[3]$_DFFE_PP_/SE   229.26  225.61   -3.65 (VIOLATED)
    u_im[6].u_group_table/rdata[14]$_DFFE_PP_/SE  228.86  227.16   -1.70 (VIOLATED)

These registers sit on late clock leaves next to the macros, and the input's
minimum delay is 0 at the mean clock arrival. The ECO script takes the case
analysis off ``scan_en`` after reading the parasitics (the func constraints
then give the same hold checks from it), puts one HB1xp67 on each net for its
pins under 5 ps, and sets the case analysis back.

3 Trial on release 1.0's database
=================================

Release 1.1 changed none of the cells and nets that release 1.2's ECO
touches, so the script was first tried on release 1.0's database, with
release 1.0's extraction and chains, in a folder of its own.

* Logic: 18 cells added (8 OR2 on ``gt_ce``, 8 AND2 on ``desc_ready``, an
  inverter and an AND2 on the schedule output's reset) and 8 AND2 removed
  (the old ``gt_we`` gates); one load of the reset copy's QN moved, its
  scan-chain SI kept. Scan enable: 10 pins on 1 net, 1 delay cell.
* Placement and repair: 19 cells added, no repair needed, 57 nets to route,
  no held net over a new cell. Estimated setup WNS +143.0 ps at SS, hold WNS
  +16.6 ps at SS and +5.3 ps at FF, as before the ECO.
* Routing round 1 at 3 threads (1,350 s, 19.4 GB): 139 nets routed, no
  router violation. Its check found 26 misses against held wires, all given
  to 16 keep-outs, no held net released. The trial was stopped in round 2,
  when release 1.1's database was ready.

4 Run of record
===============

``make r12-layout`` on release 1.1's rebuilt database, 12 router threads.
Results are given in the following sections as they were reached. The
layout of sections 4.1 and 4.2 is kept in ``build/release-1.2/layout-first``.

4.1 Logic, placement and repair
-------------------------------

The logic step took 317 s (7,696 MB). It added the same 18 cells and removed
the same 8 as the trial. The first run of record put one delay cell on the
ten short scan enables of IM 6, after which another scan enable of the same
tree read +0.5 ps at FF (estimated): with ten loads fewer, the net's driver
was faster for the rest. That run was stopped in its first routing round, and
the script now repeats the search until no scan enable is short, up to four
times.

==========  =====================================  ===========  ===========
Search      Short scan enables (FF, estimated)     Worst        Delay cells
==========  =====================================  ===========  ===========
1           10 in IM 6 (group table, mcast queue)  -2.9 ps      1
2           10 in IM 7                             +0.5 ps      1
3           4 (IM 7, AHB write data)               -1.9 ps      2
4           1 (AHB write data)                     +3.9 ps      1
After                                              +5.3 ps
==========  =====================================  ===========  ===========

The table counts the delay cells by net; 25 pins got 5 cells in all. The
placement and repair then gave 23 cells added and 63 nets to route, no held
net over a new cell, and the estimated slack of release 1.1: setup WNS
+143.1 ps at SS and +388.2 ps at FF, hold WNS +16.5 ps at SS and +5.3 ps at
FF, with no slew or capacitance miss.

4.2 Routing
-----------

Three rounds, 2,835 s for the stage at 21,268 MB. No round had a router
violation or a net without wires.

=====  ===========  ======================================  ============
Round  Nets routed  Check                                   Time (route,
                                                            check)
=====  ===========  ======================================  ============
1      145          17 misses, 9 keep-outs, none released   420 s, 511 s
2      145          1 miss, 1 held net released             461 s, 398 s
3      146          clean                                   466 s, 379 s
=====  ===========  ======================================  ============

After the ECO, extracted (flow/eco.tcl, step after, 200 s): setup WNS
+142.9 ps at SS and +388.0 ps at FF, hold WNS +16.5 ps at SS and +5.3 ps at
FF, TNS 0, and 11 pins over the slew limit.

4.3 Slew on running_next, and the third start
---------------------------------------------

The 11 pins are on the tree of the sequencer's ``running_next``::

    eco_desc_ready_5/B                              320.00  368.96  -48.96 (VIOLATED)
    eco_desc_ready_6/B                              320.00  360.71  -40.71 (VIOLATED)
    u_slot_ctrl/g_region[5].region_run$_DFF_P_/D    320.00  351.51  -31.51 (VIOLATED)
    u_slot_ctrl/running$_DFF_P_/D                   320.00  344.67  -24.67 (VIOLATED)
    u_slot_ctrl/_216_/Y                             320.00  344.62  -24.62 (VIOLATED)

Each ``desc_ready`` AND2 sits at its port flop on the west edge, and its
input was joined to the region copy's D net, so the tree took eight long
wires. The repair of the logic step did not see them: it estimates only the
nets that the extraction does not name, and these nets kept their names and
their parasitics from before the ECO. The script now puts a BUFx4 at each
region copy, driving the wire to the AND2 (8 cells more, within the goals of
36 cells and 114 nets). The third start of ``make r12-layout`` began at
02:06 with the layout of sections 4.1 and 4.2 moved aside (section 4.4).

4.4 Third start
---------------

The logic step took 324 s (7,678 MB): the same 18 cells of the change and 8
removed, 8 BUFx4 at the region copies of ``running``, and the same 5 delay
cells on 25 scan enables (+5.3 ps after them at FF, estimated). Placement
and repair gave 31 cells added and 71 nets to route, with the estimated
slack unchanged (setup WNS +143.1 ps at SS, hold WNS +5.3 ps at FF) and no
slew or capacitance miss; the extracted figures after routing decide.

Routing took three rounds, 2,679 s for the stage at 20,087 MB (12 router
threads). No round had a router violation or a net without wires.

=====  ===========  ======================================  ============
Round  Nets routed  Check                                   Time (route,
                                                            check)
=====  ===========  ======================================  ============
1      153          19 misses, 11 keep-outs, none released  406 s, 383 s
2      153          1 miss, 1 held net released             445 s, 454 s
3      154          clean                                   407 s, 390 s
=====  ===========  ======================================  ============

After the ECO, extracted (flow/eco.tcl, step after, 194 s)::

    Pass 1, after the ECO, extracted
      ss   setup WNS    143.1 ps  TNS        0.0 ps  hold WNS     16.5 ps  TNS        0.0 ps
      ff   setup WNS    388.0 ps  TNS        0.0 ps  hold WNS      5.4 ps  TNS        0.0 ps
    Pass 1, after the ECO, extracted, SS and FF: 0 pins over the slew limit, 0 over the capacitance limit

This is the layout of record of release 1.2. The second start's layout
stays in ``build/release-1.2/layout-first`` and is not used.
