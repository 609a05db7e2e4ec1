.. ===========================================================================
.. ci-time.rst : clean CI run time, before and after
.. ===========================================================================

===============================
ci-time: clean run of .ci/run
===============================

1 Cause
=======

A clean run of ``.ci/run`` at commit 961efbb, in a fresh clone with an empty
HOME and no build folder, passed in 3,010 s. ``make ci`` ran its steps one
after another: a signoff run for lock, design, bench and mutants, a second
one for coverage, then synthesis, floorplan, scan swap, grid and
timing-driven global placement, and last the CI checks, the floorplan check
and the early run. The function checks need nothing from the flow, and only
the last three steps need the placed database, yet the flow waited 930 s for
the signoff runs. Synthesis is one Yosys process, and global placement used
less than two cores on average, so most of the 15 cores stood idle through
the 1,856 s of synthesis and placement.

No step of that order ran twice. The bench check ran in the first signoff
run alone, since ``make ci`` never called the bench target, and lock (0 s)
ran in each signoff run. The mutants check builds and runs the bench again on
the RTL as Yosys reads it, and coverage builds an instrumented bench of its
own. Those runs are part of the checks and stay.

2 Fix
=====

``make ci`` now runs five jobs under ``make -j 4``:

* ``function`` is one signoff run of lock, design, bench, mutants and
  coverage at 7 cores (``FUNCTION_CORES``) and nice 10, from the start.
* ``place`` is the flow through global placement, with the stages, scripts,
  settings and NUM_CORES (8) of ``make signoff``.
* ``constraints``, ``floorplan`` and ``early`` are the CI checks and the
  floorplan check at 2 threads each and ``signoff run --early`` at 4 cores
  (``EARLY_CORES``). They run side by side once ``place`` has passed.

During the flow the pinned counts add up to the 15 cores. Each job writes
its own log in build/ci, prints one line when it passes, and prints the last
40 lines of its log and the log's path when it fails. make keeps going after
a failure and groups output by recipe line, so one failure hides no other and
the jobs' lines do not mix. ``.ci/run`` exits with 1 and names the log
folders when ``make ci`` fails.

The first trial of the new order (commit c2e00cf) failed in synthesis. The
ORFS sub-make joined the jobserver of ``make ci``, and its rule for
``1_2_yosys.v`` and ``1_2_yosys.sdc``, which names both files as targets,
started Yosys twice at once into the same results folder. The first copy
stopped after 95 s on a memory file that the second was writing::

    json.decoder.JSONDecodeError: Expecting property name enclosed in double quotes: line 630838 column 1 (char 18683794)
    make[3]: *** [/opt/orfs/flow/Makefile:268: do-yosys] Error 1

The ``place`` job now calls make without MAKEFLAGS, so the flow runs one
stage at a time, as under ``make signoff`` (commit 00ccf58). The netlist
``1_2_yosys.v`` and the databases ``1_synth.odb``, ``2_1_floorplan.odb``,
``2_floorplan.odb`` and ``3_1_gpl.odb`` of the run of 00ccf58 have the same
sha256 as those of the run of 961efbb, and global placement reports a worst
slack of +241.59 ps and a TNS of 0 in both.

3 Runs
======

The step times of three clean runs are given in the following table. The
runs of 00ccf58 and 14a1c3c have the same CI scripts (14a1c3c adds this
record). In them the rows below the function checks form one path, and the
function checks ran beside it.

==========================  ================  ===============  ===============
Step                        961efbb           00ccf58          14a1c3c
==========================  ================  ===============  ===============
signoff function checks     930 s (two runs)  956 s (one run)  796 s (one run)
synthesis                   544 s             690 s            581 s
floorplan, scan swap, grid  30 s              40 s             43 s
global placement            1,312 s           1,670 s          1,527 s
CI checks                   30 s              36 s             35 s
floorplan check             6 s               7 s              8 s
signoff run --early         153 s             203 s            204 s
.ci/run in all              3,010 s           2,605 s          2,356 s
==========================  ================  ===============  ===============

In the run of 961efbb the first signoff run took 676 s and the coverage run
254 s. Inside the one function run of 14a1c3c bench, coverage and mutants
took 253 s, 274 s and 792 s side by side. The path of 14a1c3c is the flow
(2,152 s) and the early run (204 s). The three runs gave the same netlist
and the same placed database.

4 Machine load
==============

No run had the machine to itself. Other runs of the project (detailed
routing, ECO and sign-off sessions) shared its 15 cores and 47 GB, as the
following table gives from samples taken every minute. The peak memory is
that of the CI run's own processes, sampled every 5 s.

=========  ===============  ==========================  =============  ==========
Run        Time             Other runs' CPU             Load average   Own memory
=========  ===============  ==========================  =============  ==========
961efbb    17:52 to 18:43   about 800% up to 18:14,     2.4 to 21.5    8.1 GB
                            then 100 to 700%
00ccf58    19:11 to 19:55   mostly 700 to 1,300%        5.3 to 16.8    8.1 GB
14a1c3c    20:47 to 21:27   300 to 1,000% up to 21:01,  2.2 to 14.2    7.9 GB
                            then 70 to 400%
=========  ===============  ==========================  =============  ==========

The flow sets the time, and its two long stages vary most from run to run.
Run signoff-release took 269 s for synthesis and 795 s for global placement,
run route-closure 501 s and 1,547 s, and the runs above 544 to 690 s and
1,312 to 1,670 s, on the same machine and design. Global placement of 14a1c3c
took 1,527 s although its own function checks had ended and the other runs
used at most four cores. With the stage times of run signoff-release (269 s,
17 s and 795 s) and the 204 s of the early run, the path of ``make ci``
comes to about 1,280 s, or 21 minutes, on a machine as quiet as that run's.
That is an estimate. With the stage times measured here it comes to 34 to
43 minutes.

5 Failing job
=============

A copy of commit 00ccf58 with one port of constraints/ports.tcl misspelt
(``credit_ret[*]`` for ``credit_return[*]``) was run through ``.ci/run`` in
a fresh clone, with an empty HOME and no build folder, while other runs kept
the load average near 20. ORFS stopped on the constraints while it wrote
``1_synth.odb``, and ``.ci/run`` exited with 1 after 949 s. The last lines
of its output were::

    Error: 1_2_yosys.sdc, 24 stoi
    synth: FAILED after 573 s, see build/flow/logs/synth.log
    make[2]: *** [flow/flow.mk:39: synth] Error 1
    place: FAILED with exit 2 after 573 s, see build/ci/place.log
    make[1]: Target 'ci-constraints' not remade because of errors.
    make[1]: Target 'ci-floorplan' not remade because of errors.
    make[1]: Target 'ci-early' not remade because of errors.
    function: passed in 948 s (SIGNOFF PARTIAL gauley_sch (not signed off): 5 passed), log in build/ci/function.log
    ci: FAILED after 949 s; job logs in build/ci, flow stage logs in build/flow/logs

The function job ran to its end after the flow had failed, and the checks of
the placed database were not started. The failed trial of commit c2e00cf in
section 2 ended the same way, with a non-zero exit and the path of the
synthesis log.

6 Where the path's time goes
============================

The two long stages of the path were timed step by step on the databases of
the release 1.0 rebuild (run record rebuild-release), in a scratch folder,
with the stage's own script and settings.

Global placement (run gpl-profile) ran ``flow/global_place.tcl`` on
``2_floorplan.odb`` at 8 threads, with every output line stamped with the
time, while the ECO of release 1.1 used six other cores. It took 1,273 s and
1,869 MB and wrote a ``3_1_gpl.odb`` with the same sha256 as the rebuild's
(e13f2a28...23abccfd), so the stamps did not change the work. The steps were:

=============================================  ========
Step                                           Time
=============================================  ========
Read and buffer removal                        7 s
Initial placement                              18 s
Nesterov placement up to iteration 276         36 s
Timing-driven iteration 1: timing set-up       50 s
Timing-driven iteration 1: ``repair_design``   520 s
Timing-driven iteration 1: buffer clean-up     76 s
Nesterov placement and routability iteration   22 s
Timing-driven iteration 2: timing set-up       49 s
Timing-driven iteration 2: ``repair_design``   363 s
Timing-driven iteration 2: buffer clean-up     76 s
Nesterov placement to the end (iteration 443)  23 s
Parasitics, report and write                   33 s
=============================================  ========

The two ``repair_design`` calls inside timing-driven placement take 883 s,
69% of the stage, and print one line at their start and one at their end
(819 slew, 128 capacitance and 241 long-wire misses in the first call, 109
and 206 in the second).

The same stage was then run at one thread (run gpl-profile-1), beside the
ECO's router at six. It took 1,347 s, with 1,344 s of user time, and wrote
the same ``3_1_gpl.odb`` (sha256 e13f2a28...23abccfd). Its two
``repair_design`` calls took 535 s and 381 s, and the Nesterov steps up to
iteration 276 took 48 s against 36 s. Seven more threads save 74 s of the
1,347: the stage is one thread's work nearly throughout. Synthesis is one
Yosys process as well: in the rebuild its main script took 506 s, of which
ABC took 245 s, at 103% of one core.

The stage times of run signoff-release (synthesis 269 s, global placement
795 s) were measured on the same kind of machine at another time. Global
placement here took 1,273 s for the same work with six cores busy beside
it, where run signoff-release took 795 s.

7 What is not reached
=====================

About 20 minutes is not reached. The path of ``make ci`` is synthesis, the
floorplan steps, global placement and the early run, one after another,
since each needs the one before. With the times of the rebuild and run
gpl-profile (synthesis about 510 s, floorplan steps 30 to 43 s, global
placement 1,273 s, early run 204 s) it comes to about 2,020 s, 34 minutes; with those of run
signoff-release, about 1,285 s. Of it, 1,389 s are the Yosys script and the two
``repair_design`` calls, and the whole of global placement gains 74 s from
eight threads against one (section 6), so more threads or more jobs side by
side do not shorten the path.

Shortening those steps means changing the flow's settings (timing-driven
placement, the synthesis script), and the CI flow is the flow of ``make
signoff`` up to global placement. Release 1.0 is rebuilt by ``make
signoff`` with that flow unchanged, and release 1.1 is an ECO on the
database it rebuilds, so those settings stay as they are. Running the early
run on the floorplan database, beside placement, would drop its tap check of
placed cells, so it stays after placement.

No clean run found the machine idle, and no clean run of ``.ci/run`` was
made after commit 14a1c3c. The time of global placement varied by a factor
of two between runs of the same database (section 4); the profile shows
that most of it is spent in the two ``repair_design`` calls, but why the
same work took 795 s in one run and 1,273 to 1,670 s in others was not
found.
