Detailed routing of the frozen RTL
==================================

The tree of run clock-root was routed with the committed stages on 21
December::

    make route

Detailed routing ran with 10 threads (``DRT_THREADS``) from the global routes
of the stage before. In run route-detail, 14 threads had reached a peak of
45.8 GB of the machine's 48 GB in the first pass, and that run left 41,212
violations after it, of which 14,223 were end-of-line keep-outs and 7,375
rechecks on M2. Global routing now keeps M2 at an adjustment of 0.65 and M3 at
0.45 (0.5 and 0.25 before), so that more of the wiring goes to M4 and above
and M2 is left for pin access.

The passes are given in the following table, with the tool's counts and
elapsed times.

==========  ===========  ==========  ==================
Pass        Violations   Minutes     route-detail
==========  ===========  ==========  ==================
0           35,590       22.3        41,212 (19.5 min)
1           4,058        29.3        stopped
2           2,505        14.9
3           56           6.1
4           3            0.3
5           3            0.0
6           0            0.5
==========  ===========  ==========  ==================

The router finished clean in 73.5 minutes, with a peak of 43.8 GB, and the
stage took 79 minutes in all. Its own lines::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:12:29, elapsed time = 01:13:28, memory = 37045.98 (MB), peak = 43790.33 (MB)
    route: 0 router violations left
    route: 0 signal nets without wires

The wiring moved up as intended. The figures are compared in the following
table (route-detail after its first pass, route-freeze at the end).

==============  ============  ============
Layer           route-detail  route-freeze
==============  ============  ============
M2              194,829 um    145,353 um
M3              314,202 um    256,105 um
M4              282,433 um    308,542 um
M5              81,100 um     130,668 um
M6              145,823 um    173,091 um
M7              4,729 um      14,902 um
Total           1,023,118 um  1,028,664 um
Vias            1,493,342     1,434,726
==============  ============  ============

The peak memory barely changed with the thread count, so most of it is the
design and not the workers. It fits at 10 threads with nothing else large
running. The timing, clock and sign-off figures of this layout are in run
record signoff-first.
