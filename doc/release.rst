.. ===========================================================================
.. release.rst : releases 1.0 to 1.3 of Gauley-SCH
.. ===========================================================================

=============================
Gauley-SCH release notes
=============================

Sections 1 to 6 are the notes of release 1.0, section 7 those of release
1.1, an ECO on release 1.0's layout, section 8 those of release 1.2, an ECO
on release 1.1's layout, and section 9 those of release 1.3, which changes
only the bench of release 1.2.

1 Release
=========

Gauley-SCH is the multicast cell scheduler of a 64-port fabric element, one
flat ASAP7 block, ``gauley_sch``, with 16 SRAM macros, on one 800 MHz clock.
Release 1.0 holds the block from its RTL to the views that the chip team
integrates. The layout and its figures are those of the run named in the
Gauley-SCH integration notes, section 10.

The layout of this release is that of run signoff-release: the RTL of commit
f1c53b0 rebuilt from synthesis in a clean clone, with the flow of commit
078043c. Its whole sign-off run ended in SIGNOFF PASS (29 checks), and so did
its release run, ``signoff run --release`` (30 checks, the record check
among them). The verdict and figures are given in the Gauley-SCH integration
notes, section 10, and in the run record signoff-release. What is still open
is listed in section 5.

2 Contents
==========

The release holds the parts below. Everything but the views is in the
repository, and the views are built from it.

================  =========================  ================================================
Part              Where                      Contents
================  =========================  ================================================
RTL               ``rtl/``, design.json      13 SystemVerilog files, one module each, with
                                             the SRAMs, clock gates and synchronizer behind
                                             wrappers
Testbench         ``tb/``                    Self-checking testbench and reference model,
                                             12 runs
Constraints       ``constraints/``           Modes ``func`` and ``shift``, clock, port
                                             budgets
Flow              ``flow/``, Makefile        Synthesis settings, floorplan, scan, power grid,
                                             placement, clock tree, routing, fill, ECO, GDS,
                                             pictures and hand-off
Own checks        ``scripts/``               Scan shift, four-state reset, clock tree, hold
                                             buffers, SLVT share, floorplan, hand-off views
Sign-off          ``signoff/``               Configuration, limits, frozen floorplan, open
                                             items
Documents         ``doc/``                   Specification, interface, design review,
                                             integration notes, these notes
Run records       ``runs/``                  Run table, sign-off figures and a record of each
                                             run that decided something
Views             ``build/handoff/``         GDS, LEF, Liberty models, netlists, SPEF and SDC,
                                             built by ``make handoff``
Reports           ``handoff/``               Timing, clock and check reports, insertion-delay
                                             file and manifest, copied by ``make handoff``
================  =========================  ================================================

The views and reports are described in the Gauley-SCH integration notes,
section 2. The manifest gives the run, the commit, the layout and the sha256
of every view.

3 Figures
=========

The figures of the release are those of the Gauley-SCH integration notes,
section 10, which are generated from one run and name it. They are not
repeated here. The table below gives where each kind of figure stands.

===============================================  =======================================
Figures                                          Where
===============================================  =======================================
Sign-off verdict and failed items                Integration notes, section 10.1
Setup and hold slack, slew and capacitance       Integration notes, section 10.2
Clock arrival, port skew and clock tree          Integration notes, section 10.3
Insertion delay by corner and interface          Integration notes, section 10.4
Power and IR drop                                Integration notes, section 10.5
Cells, area and utilization                      Integration notes, section 10.6
Routing, DRC and LVS                             Integration notes, section 10.7
Scan chains                                      Integration notes, section 10.8
Throughput, latency, mutants and coverage        Gauley-SCH specification, section 12.2
===============================================  =======================================

4 Known limitations
===================

The limits of the views themselves (typical-only SRAM timing, estimated power
and IR drop, DRC on a share of the windows, LVS by tracing, one set of
extraction rules, no antenna rules, the Liberty models and the clock-gate arc)
are given in the Gauley-SCH integration notes, section 9. The release has
these limits besides.

* The ECO stage of the release layout ran in two invocations: its first pass
  under ``make``, and its second pass by the recipe's commands on the first
  pass's database, after which the stage's stamp was set to the committed
  inputs (run record signoff-release).
* The four-state reset check runs on the netlist only, because Icarus does not
  compile the RTL.
* The stages of the release layout ran from a clean checkout with an empty
  build folder, under several ``make`` invocations as their commits landed
  (run record signoff-release), not in one ``make signoff``.
* A ``set_load`` that is read after the parasitics is timed wrongly until the
  SPEF is read again. The hand-off scripts read it again, and a chip session
  that reads the block's constraints after its SPEF must do the same.
* Three faults of the RTL, mended in release 1.2 (section 8.1): a
  group-table high word that completes with OKAY at the edge at which the
  internal reset asserts is not written to the table; ``desc_ready`` takes a
  descriptor at the first edge after the internal reset asserts, and the
  descriptor is lost; a discard grant can be at the pins in the first cycle
  of the internal reset. At MC_WINDOW = 4 and 8 (not built) the prefetch
  stage does not refill the head window under the burst load of the
  Gauley-SCH interface, section 6.3.
* ``scan_en`` is not timed: both modes hold it by case analysis, although
  the integration notes give it a budget in each.

5 Open items
============

Every miss that is still open stands in ``signoff/pending``, one row each. The
rows are given below as they stand. A key without a colon is a check or
target of the project's own.

==============================  ===================================================
Key                             Open item
==============================  ===================================================
``router_memory``               Detailed routing peaks at 39,131 MB (run
                                signoff-release), over about 36 GB, after three
                                attempts (runs route-memory and route-closure).
==============================  ===================================================

6 Rebuilding
============

The release is rebuilt from its own checkout with the installed tools: the
``signoff`` command, Verilator, Yosys with read_slang, OpenROAD with
OpenROAD-flow-scripts in ``$FLOW_HOME``, KLayout, Icarus Verilog and Python 3.
The commands are:

::

    make signoff                      # synthesis to GDS, the whole sign-off run, own checks
    make handoff HANDOFF_RUN=NAME     # views, reports and their checks
    scripts/write_integration_figures.py NAME

``make signoff`` runs each stage again only when the sha256 of its inputs has
changed. It writes the sign-off report to ``build/signoff/gauley_sch/`` and the
results of the own checks to ``build/backend/own_checks.txt``, and
``SIGNOFF_FLAGS=--record`` also writes the run's figures to
``runs/signoff.csv``. A rebuild from a clean checkout takes hours.
``make handoff`` must follow on the same layout, because it refuses parasitics
from a sign-off run that read another database or GDS. The last command writes
the figures of the integration notes, section 10, from that run.

7 Release 1.1
=============

7.1 Change
----------

Release 1.1 adds CTRL bit 1, OFFER_OFF, read-write with reset value 0. While
it is 1 the link-offer round makes no offer, and a slot's schedule is that of
the three request-grant-accept rounds alone. The bit is copied at each slot's
snapshot, so a write takes effect from the next snapshot and never splits a
slot, and CTRL reads back the written value at once (Gauley-SCH interface,
sections 5.4, 9.2 and 9.5; Gauley-SCH specification, section 14). No port,
pin, outline or other register changes. The throughput and latency targets
apply with the bit at 0, its reset value.

7.2 How it is built
-------------------

Release 1.1 is an ECO on release 1.0's routed database, by the rules for a
change after sign-off: release 1.0's RTL, bench and flow scripts are
unchanged, and ``make signoff`` still rebuilds release 1.0 byte for byte (run
record rebuild-release).

=====================================  ==============================================
Part                                   Where
=====================================  ==============================================
RTL, reference model and bench change  ``eco/offer_off.patch``, applied by make to a
                                       copy in ``build/eco/src``
Synthesis of the patched copy          ``make eco-synth``, release 1.0's settings;
                                       the reference for equivalence
ECO script                             ``eco/offer_off.tcl``,
                                       ``eco/check_guides.tcl`` and
                                       ``eco/held_over_new.tcl``; routing rounds
                                       by ``eco/route.tcl``; slack after the ECO
                                       by release 1.0's ``flow/eco.tcl``
Make targets                           ``eco/eco.mk``
Sign-off configuration                 ``signoff/gauley_sch-offer_off.toml``: the
                                       same limits, ``[frozen]`` against release
                                       1.0's database, and three goals
=====================================  ==============================================

The commands are::

    make signoff                                      # release 1.0
    make release-1.1 SIGNOFF_FLAGS=--record           # ECO, GDS, picture, sign-off, own checks
    make handoff HANDOFF_RUN=NAME                     # views of release 1.1
    scripts/write_integration_figures.py NAME --report build/signoff/gauley_sch-offer_off/report.json \
        --chains build/eco/layout/scan_chains.txt

``make handoff HANDOFF_RELEASE=1.0`` still gives the views of release 1.0.

7.3 Verdict and figures
-----------------------

Release 1.1 is signed off. Its layout is the fifth ECO attempt (run record
eco-offer-off, section 8, scripts of commit 91499b1) on release 1.0's routed
database as ``make signoff`` rebuilds it. The whole run of
``signoff/gauley_sch-offer_off.toml`` in ``func`` and ``shift`` with
``--record`` ended in SIGNOFF PASS (29 checks passed; antenna, rebuilt,
levels, faults and record with nothing to judge), the ``--release`` run in
SIGNOFF PASS (30 checks passed, its figures within 2% of the record), and
the own checks (scan shift, four-state reset, clock tree, hold buffers,
SLVT share, floorplan) passed on the ECO's layout (run record
signoff-offer-off, section 6).

============================  ==============================  =================
Figure                        Release 1.1                     Release 1.0
============================  ==============================  =================
Cells added (goal <= 100)     89                              
Nets rerouted (goal <= 190)   183                             
Setup slack, SS/TT/FF         +143.1 / +323.2 / +385.9 ps     +143.0 / +324.3 /
                                                              +385.3 ps
Hold slack, SS/TT/FF          +14.5 / +10.5 / +3.8 ps         +13.6 / +11.6 /
                                                              +4.4 ps
Clock insertion, SS           285.2 to 345.6 ps, skew 60.4    285.1 to 345.3 ps,
                                                              skew 60.2
Cell area                     17,760.4 um2                    17,751.7 um2
Power (workload, TT)          109.24 mW                       109.2 mW
Bench, OFFER_OFF 0 / 1        100.1% in 21 cycles /           100.1% in 21
                              100.13% in 21 cycles            cycles
============================  ==============================  =================

7.4 Known limitations
---------------------

The limits of section 4 and of the Gauley-SCH integration notes, section 9,
hold for release 1.1 as well. Besides:

* The ECO's routing runs up to ``ECO_LAYOUT_ROUNDS`` (6) rounds, and the
  layout of record needed all six: each round's routed nets can meet new
  held neighbours, and a miss on the last round stops the stage (run record
  eco-offer-off, section 8).
* A keep-out of ``eco/route.tcl`` stays in the later rounds after its held
  net has been released, although it then protects nothing; in the layout of
  record one such keep-out stood beside the pin of a released net, whose
  route then shorted a held net and released it too (one extra rerouted net).
* The 8 held nets whose wires run over the new cells are routed again rather
  than the new cells being placed clear of them.
* The faults and the untimed ``scan_en`` of section 4 hold for release 1.1
  as well.

7.5 Open items
--------------

* The record of one clean sequence of ``make signoff`` and ``make
  release-1.1`` from an empty build folder, with its stage times, was not
  run. Release 1.1 was built on the build folder of release 1.0's clean
  rebuild (run record rebuild-release), whose stages kept their outputs by
  the sha256 of their inputs.

8 Release 1.2
=============

8.1 Change
----------

Release 1.2 mends faults of releases 1.0 and 1.1 and adds no function
(Gauley-SCH specification, section 15).

==============================  ===============================================
Fault                           Mend
==============================  ===============================================
Group high word at reset entry  ``gt_ce`` and ``gt_we`` are loaded from
lost                            ``gt_wr_valid`` in the reset's first cycle
                                too, so the write reaches every table copy
``desc_ready`` one edge late    Also cleared while the sequencer's next run
at reset entry                  state is low: the last descriptor is taken at
                                edge 3 (was 4)
Discard grant in the reset's    The schedule output is reset from its region
first cycle                     copy or that copy's next state
Head window not refilled at     Ring reads run up to MC_WINDOW - 2 cells
MC_WINDOW = 4 and 8             ahead of window room; no change at
                                MC_WINDOW = 2 (proved)
``scan_en`` not timed           ``shift`` no longer holds it by case analysis
==============================  ===============================================

8.2 How it is built
-------------------

Release 1.2 is an ECO on release 1.1's routed database, by the same rules as
release 1.1: the RTL, bench and constraint change is ``eco/release_1_2.patch``,
which make applies after release 1.1's patch to a copy in
``build/release-1.2/src``; the ECO script is ``eco/release_1_2.tcl`` with
release 1.1's routing rounds; the targets are in ``eco/release_1_2.mk``; the
sign-off configuration is ``signoff/gauley_sch-release_1_2.toml`` with the
same limits, ``[frozen]`` against release 1.1's database and the goals of
section 15.3 of the specification. The commands are::

    make signoff                                  # release 1.0
    make release-1.1                              # release 1.1
    make release-1.2                              # ECO, GDS, picture, sign-off, own checks, burst run

8.3 Verdict
-----------

Release 1.2 is signed off. The ``--release`` run of
``signoff/gauley_sch-release_1_2.toml`` on the ECO's layout ended in SIGNOFF
PASS, with ``[frozen]`` in and its goals met (31 cells added, 80 nets
rerouted, setup WNS +143.1 ps at SS), and the project's own checks pass on
the layout (run record signoff-release-1-2). The figures below are from that
run.

==============================  =============================================
Figure                          Release 1.2
==============================  =============================================
Setup WNS, func, SS/TT/FF       +143.1 / +323.0 / +385.5 ps
Hold WNS, func, SS/TT/FF        +13.6 / +10.5 / +4.0 ps
Hold WNS, shift, FF             +2.7 ps, from ``scan_en``
Cells in the layout             128,126 (31 added, 8 removed)
Power, workload at TT           109.2 mW
==============================  =============================================

8.4 Known limitations and open items
------------------------------------

* At MC_WINDOW = 4 and 8 (not built) the matcher's three rounds leave a
  presented head without a grant in some slots of the burst load of the
  Gauley-SCH interface, section 6.3: over the burst run HEADS ends 8 over
  MC_GRANTS at 4, and at 8 the run reports 49 errors, each of the 40 printed
  an IM granted 7 of its 8 heads. The burst run of
  ``make r12-window`` therefore fails at 4 and 8 on its grant checks, while
  its check of the heads presented passes at every window (run record
  bench-release-1-2, section 4).
* The hold slack of ``shift`` at FF is +2.7 ps, at a scan enable behind one
  of the ECO's delay cells.
* The timing of the prefetch read-ahead at MC_WINDOW above 2 was not checked.

9 Release 1.3
=============

9.1 Change
----------

Release 1.3 changes only the bench of release 1.2 (Gauley-SCH specification,
section 16). Its RTL, netlists, layout and hand-off views are release 1.2's.

=====================================  =======================================
Check                                  Added to
=====================================  =======================================
Noise on ``ahb_hwdata`` outside the    Every run
data phase of a write
Writes of ones to ID, STATUS,          ``credits``, with links 13 and 45
OUTSTANDING and three unmapped words   flagged
Register check after the clear of      ``credits``, between the clears of
CREDIT_ERR[0]                          bit 13 of the two words
=====================================  =======================================

9.2 How it is built
-------------------

The bench change is ``eco/release_1_3.patch``, which make applies after
release 1.1's and 1.2's patches to a copy in ``build/release-1.3/src``. The
targets are in ``eco/release_1_3.mk``, and the sign-off configuration
``signoff/gauley_sch-release_1_3.toml`` judges release 1.2's database,
netlists and GDS with the same limits, release 1.2's ``[frozen]`` section
against release 1.1's database and the goals of section 16.2 of the
specification. It also plants
a CREDIT_ERR fault as a ``[[fault]]`` entry, on which the bench must fail.
The commands are::

    make signoff                                  # release 1.0
    make release-1.1                              # release 1.1
    make release-1.2                              # release 1.2
    make release-1.3                              # sign-off of the copy on release 1.2's layout, own checks

9.3 Verdict
-----------

Release 1.3 is signed off. Its whole sign-off run with ``--record`` (by
``make release-1.3``) and its ``--release`` run on release 1.2's database,
netlists and GDS both ended in SIGNOFF PASS (31 passed in the ``--release``
run), with ``[frozen]`` in against release 1.1's database and its goals met,
and the own checks of ``make release-1.3`` pass on the layout (run record
signoff-release-1-3). The figures below are from those runs, and the bench
figures from run record bench-release-1-3.

==============================  =============================================
Figure                          Release 1.3
==============================  =============================================
``[frozen]`` against release    0 changes kept; 31 cells added, 8 removed,
1.1's database                  80 nets rerouted (goals: at most 36 and 114)
Setup WNS, func, SS             +143.1 ps (goal: at least +118 ps)
Hold WNS                        +2.7 ps, ``shift`` at FF, from ``scan_en``
Power, workload at TT           109.6 mW (109.2 mW with release 1.2's bench;
                                its ``workload`` run differs only by the
                                ``ahb_hwdata`` noise)
Bench                           12 of 12 runs pass, every FIGURE unchanged
Planted CREDIT_ERR fault        Caught by the ``credits`` run
Mutants, all and control        30 of 30, 19 of 20
Line and branch coverage        100% of 823, 98.3% of 301
==============================  =============================================

9.4 Known limitations and open items
------------------------------------

* The limitations and open items of release 1.2 (section 8.4) hold, as the
  RTL and layout are release 1.2's.
* Release 1.0's bench, which ``make ci`` also runs, does not catch the
  CREDIT_ERR fault. It is kept as released.
