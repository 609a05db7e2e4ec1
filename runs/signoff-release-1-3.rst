.. ===========================================================================
.. signoff-release-1-3.rst : sign-off runs of release 1.3
.. ===========================================================================

==========================================
signoff-release-1-3: release 1.3 sign-off
==========================================

1 Inputs
========

Release 1.3 changes only the bench, so its sign-off judges release 1.2's
database, netlists and GDS with release 1.3's copy of the sources
(``build/release-1.3/src``). They were rebuilt in a clean clone of commit
f2c0cfd (21,908 s, peak 40.0 GB): release 1.0's and 1.1's routed databases
came out byte for byte as those of record (sha256 bc629b39... and
97837c56..., run record eco-release-1-2, section 1), and release 1.2's
files have these sha256::

    980a39696e24322eda9f7fc4a4293d1c560a48549577c4c3c3772a6dc1ea41fb  build/release-1.2/layout/6_final.odb
    ed070e349258cf66eb5121a531755edfbe55445f934cbbf5d9c480f44f0cb23f  build/release-1.2/layout/6_final.gds
    8ebbc6821b8c5787e541b41acdeb8fb7f1b67d6c04d731910230b981a502c361  build/release-1.2/flow/1_2_yosys.v

Before each run below, every content stamp of the chain under ``make
release-1.3`` matched, so no stage was run again.

2 First recorded run
====================

``make release-1.3 SIGNOFF_FLAGS=--record`` with the configuration of commit
4a56528, 2026-12-25 18:23 to 19:25, ended in SIGNOFF FAIL, 28 passed. Every
check of the bench, netlists and layout passed (bench, gatesim, equiv, rtl,
drc, lvs, slack in ``func`` and ``shift``, faults among them). Two failed on
the configuration, not on the layout::

    frozen  run: frozen.start is the final layout itself
    goals   cells_added: this run measured no figure cells_added

The ``[frozen]`` start was release 1.2's final database, the file that
``[files]`` ``odb`` names, and the goals ``cells_added`` and
``nets_rerouted`` (at most 0) come from that comparison alone. The 24
figures that this run wrote to ``runs/signoff.csv`` were dropped.

Since release 1.3's layout is release 1.2's ECO on release 1.1's routed
database, commit b53c1d8 gives the configuration release 1.2's comparison:
``[frozen]`` starts at ``build/eco/layout/6_final.odb`` and keeps placement,
pins, pin order and outline, with the eight gates in front of the ``gt_we``
registers that the ECO removes as its exceptions, and the goals are release
1.2's ECO targets (Gauley-SCH specification, sections 15.2 and 16.2).

3 Recorded run
==============

The same command with the configuration of commit b53c1d8, on the same
files, 20:09 to 21:00, then the own checks to 21:13:

::

    PASS  frozen       5 of 5 items passed, 545 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 488 s
    SIGNOFF PASS gauley_sch-release_1_3: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen``: 0 changes of placement, pins, pin order and outline, and none of
the eight exceptions unused; the comparison measured 31 cells added, 8
removed, 0 resized, 0 moved and 80 nets rerouted, the figures of release
1.2's sign-off (run record signoff-release-1-2). The goals:

========================  ===========  ==========
Goal                      Bound        Measured
========================  ===========  ==========
``cells_added``           at most 36   31
``nets_rerouted``         at most 114  80
``setup_slack_func_SS``   at least     +143.07 ps
                          +118 ps
========================  ===========  ==========

The ``faults`` check planted the CREDIT_ERR clear fault of
``eco/faults/credit_err_clear.patch``, and the bench failed on it.

Its 24 figures are the release 1.3 rows of ``runs/signoff.csv``. All equal
release 1.2's rows but two:

==================  ===========  ===========  ===============================
Figure              Release 1.3  Release 1.2  Why
==================  ===========  ===========  ===============================
``power_mw``        109.603      109.24       The power check takes its
                                              activity from the bench's
                                              ``workload`` run, whose
                                              ``ahb_hwdata`` now carries
                                              noise outside write data
                                              phases; layout and parasitics
                                              are the same
``synth_cells``     124,401      124,937      Release 1.2's rows are from
                                              its first copy; its run of
                                              record (run record
                                              signoff-release-1-2, section
                                              6) had 124,401 as well
==================  ===========  ===========  ===============================

The own checks of ``make release-1.3`` (release 1.2's, on the same layout)
all passed::

    PASS scan_shift
    PASS xprop
    PASS clock_tree
    PASS hold_buffers
    PASS slvt_share
    PASS floorplan

4 Release run
=============

``signoff run signoff/gauley_sch-release_1_3.toml --release --out
build/signoff/gauley_sch-release_1_3-release``, with the configuration and
record of commit b53c1d8, on the same files, 21:07 to 22:03 (beside the own
checks of section 3 for its first six minutes):

::

    PASS  frozen       5 of 5 items passed, 558 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 514 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS gauley_sch-release_1_3: 31 passed; not applicable: antenna, rebuilt, levels

The release bars left nothing open. ``frozen`` measured the same figures as
in section 3 (31 cells added, 8 removed, 80 nets rerouted, 0 changes of
what it keeps), the goals the same values, and every recorded figure was
within 2% of section 3's rows (setup +143.07 ps, hold +2.66 ps, power
109.6 mW). The planted fault was caught by the ``credits`` run, first error
at cycle 5121 (CREDIT_ERR[0] reads 0x00000000, the model 0x00002000).

5 Not applicable and not run
============================

* antenna, rebuilt and levels are not applicable to this block, as in
  release 1.2's runs.
* The hand-off views were not built again: they are release 1.2's (run
  record signoff-release-1-2, section 7), built from the same layout.
* ``make release-1.3`` does not run release 1.2's burst run at MC_WINDOW 4
  and 8 or its read-ahead equivalence; release 1.2's results of those stand
  for the same RTL (run record signoff-release-1-2, section 6).

6 CI
====

``.ci/run`` in a fresh clone of commit 4424257, with an empty HOME and no
build folder, passed in 1,441 s. Its job for the delivered release (release
1.3's configuration of commit b53c1d8 with ``--only``) passed in 1,085 s,
SIGNOFF PARTIAL with 5 checks passed, the planted fault among them; the
``[frozen]`` comparison is not among CI's checks, as CI has no routed
database.
