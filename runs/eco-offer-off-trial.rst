.. ===========================================================================
.. eco-offer-off-trial.rst : trials of the release 1.1 ECO script
.. ===========================================================================

==============================================
eco-offer-off-trial: the OFFER_OFF ECO script
==============================================

1 Trials
========

``eco/offer_off.tcl`` was tried on three databases of the release 1.0 rebuild
(run record rebuild-release) before release 1.0's own ECO had ended, so none
of these is the release 1.1 layout. Each trial ran from the repository root
with the start database, its parasitics and scan chains in ``ECO_START_ODB``,
``ECO_START_SPEF`` and ``ECO_START_CHAINS``, and its output in a scratch
folder.

=================  ==============================  =========================================
Start database     Steps                           Result
=================  ==============================  =========================================
Scan stitching     Logic only, then                84 cells and 84 nets added. Equivalence
                   ``signoff --only equiv``        PASS: 18,655 registers' next states,
                   against the patched synthesis   clocks and resets, 298 outputs and 944
                                                   macro inputs equal
Clock tree         Logic, placement, repair,       First stopped with RSZ-3006, then 89
                   global routes (no parasitics)   cells added and 171 nets to route
Filled (before     Logic to routing rounds, the    Stopped with RSZ-3006 on ``arb_req[4]``,
release 1.0's      release's ECO steps             then 89 cells and 171 nets; routing
ECO)                                               below
=================  ==============================  =========================================

2 Faults found
==============

The first trial on the clock-tree database stopped in ``repair_design``::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_cm\[4\].u_link\[6\].u_arbiter/held_req\[1\]$_DFFE_PP_/SI' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net eco_offer_on

Every release 1.0 cell was marked dont_touch, the scan input of the slot
copy's chain neighbour among them. Old cells on a changed net are now left
free. On the filled database the resizer then went for an old net with a
slew miss, which release 1.0's ECO repairs later::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_cm\[0\].u_link\[0\].u_arbiter/place5823/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net arb_req\[4\]

Every net whose pins the ECO did not change is now held dont_touch during the
repair, so that only the new and changed nets can be buffered. A check after
the repair stops the script if any release 1.0 cell was resized.

3 Trial on the filled database
==============================

The script took 364 s at 6 threads and 6,686 MB. It added the 84 cells of
the change, and the resizer put 5 buffers on the slot copy's enable
(eco_offer_on, one slew and one capacitance miss), 89 cells in all. 171 nets
had changed pins and lost their wires. The estimates after the repair were
those of the start database (+142.7 ps setup and +4.7 ps hold at SS, -3.7 ps
hold at FF on ``u_sched_out/credit_q[62]``, 5 slew misses), all of them
release 1.0's, which its own ECO repairs.

The first routing round held 128,464 nets and routed 253 (the 171 changed
nets and 82 that carry no wire in any database). It took 2,203 s and
14,067 MB at 6 threads, and left one M2 short between a new net and a held
one::

    violation type: Short
        srcs: net:u_cm\[1\].u_link\[2\].u_arbiter/_035_ net:eco_offer_enable_1

Both nets were released into round 2, as the stage does. Round 2 had not
ended when this record was written.

4 Against the estimate
======================

The figures of the trials are compared below with the estimate of section
14.3 of the Gauley-SCH specification, which the release 1.1 configuration
holds as its goals. The sign-off's own counts are not yet known, because no
release 1.1 layout exists.

===================  ========  =======================================
Figure               Goal      Trials
===================  ========  =======================================
Cells added          100       84 of the change, 89 with repair
Nets changed         190       171 before routing, plus the held nets
                               that the rounds release (2 in round 1)
===================  ========  =======================================
