.. ===========================================================================
.. signoff-release.rst : rebuild and sign-off of release 1.0
.. ===========================================================================

==========================================
signoff-release: the layout of release 1.0
==========================================

1 Build
=======

The block was rebuilt from synthesis in a clean clone with an empty build
folder, on the RTL of commit f1c53b0 (the matcher's won count loaded in every
cycle, run xprop-won-load). The stages ran under ``make`` as their commits
landed, each finding the earlier ones current by content:

* synthesis to scan stitching at commit f1c53b0;
* clock tree to the first ECO pass at commits af9cf8d and 50bcf3e (the
  clock tree's delay buffers, run tree-delay, and the ECO check by tiles);
* the ECO's second pass at commit 078043c. It ran by the recipe's commands
  on the first pass's database, because the sign-off run of that database
  had found a hold miss, and the stage's stamp was then set to the committed
  inputs, so that ``make signoff`` went on from the GDS;
* ``make signoff`` at commit 078043c for GDS, picture, sign-off and own
  checks.

The stage times and peak memory are given in the following table.

==================  ==========  ============
Stage               Time        Peak memory
==================  ==========  ============
Synthesis           269 s       601 MB
Floorplan, scan     17 s        553 MB
swap and grid
Global placement    795 s       1,868 MB
Placement           119 s       1,232 MB
Scan stitching      14 s        547 MB
Clock tree          1,070 s     3,113 MB
Global routing      613 s       5,144 MB
Detailed routing    4,143 s     39,131 MB
Fill                130 s       2,572 MB
ECO, pass 1         2,237 s     12,673 MB
ECO, pass 2         666 s       9,000 MB
GDS                 22 s        1,430 MB
Picture             36 s        1,398 MB
Sign-off command    2,980 s     
==================  ==========  ============

Synthesis gave 125,297 cells (15,482.9 um2, SLVT 24.2%), and the floorplan
started at 48.42% utilization. Global routing used 29.33% of its capacity
with no overflow, and left setup at +141.9 ps at SS and hold at +32.0 ps at
SS and +10.0 ps at FF after its repair. Detailed routing was clean after 8
passes (22,600, 3,690, 2,256, 45, 3, 3, 0 and 0 violations) at 8 threads with
jemalloc.

2 ECO
=====

The first pass found, on extracted parasitics, hold at -3.7 ps at FF and 5
pins over the slew limit. It added 15 cells (among them a port buffer at
``scan_en``) and routed 29 changed nets. The check of the routed nets found
three corner-spacing misses to held nets in round 1 (``arb_req[4]``,
``arb_offer[69]`` and ``arb_conf[166]`` with their neighbours), and round 2
was clean. Extracted, hold then stood at +6.1 ps at SS and -1.2 ps at FF. Two
sign-off runs of that database were started side by side. The kernel's
out-of-memory killer stopped one, and the other was stopped by hand once its
slack check had reported. That check gave -2.8 ps at FF, from ``scan_in[12]`` to the scan input of
``u_im[7].u_enqueue/alloc_ptr[4]``, the only endpoint under zero.

The second pass put an HB1xp67 at each of the four endpoints under 5 ps
(-1.2, 2.2, 3.2 and 4.9 ps, setup slack 428 to 1,021 ps) and routed 6 nets in
one round, which the check found clean. Its record line of the estimated
slack after the insertion (-9.0 ps at FF) came from a version of the step
that read the old SPEF back over the changed nets, and means nothing. The
extracted result is given below.

=========================  =================  =================  =================
Figure, extracted          Before the ECO     After pass 1       After pass 2
=========================  =================  =================  =================
Setup at SS                +142.7 ps          +143.0 ps          +143.0 ps
Hold at SS                 +4.7 ps            +6.1 ps            +16.6 ps
Hold at FF                 -3.7 ps            -1.2 ps            +5.3 ps
Slew and capacitance       5 pins over        none               none
=========================  =================  =================  =================

3 Sign-off
==========

The sign-off command ran once on the final database, in ``func`` and
``shift``, with ``-j 6`` and ``--record``, beside the release run of the same
database. It ended in SIGNOFF PASS: 29 checks passed, and antenna, rebuilt,
levels, faults and record had nothing to judge. The figures are in
``runs/signoff.csv``, and the main ones are given in the following table.

=================================  =========================================
Figure                             Result
=================================  =========================================
Setup slack, func, SS/TT/FF        +143.0 / +324.3 / +385.3 ps
Hold slack, func, SS/TT/FF         +13.6 / +11.6 / +4.4 ps
Setup slack, shift, SS             +860.5 ps
Slew, capacitance                  0 pins over (worst slew 286.2 ps at SS)
Port register skew, SS             38.9 ps (at most 62.5 ps)
Clock slew                         41.2 ps at TT (at most 60 ps)
Static IR drop                     1.94% on VDD, 1.87% on VSS
Power at TT, workload              109.2 mW (76.5 mW in the SRAM macros)
Cells, cell area                   128,014 placed, 17,751.7 um2
Utilization                        53.4% of the core
Wire length, vias                  1,030,673 um, 1,435,601
Routing, DRC, LVS                  pass
=================================  =========================================

The release run (``--release``, ``-j 4``) is given in the run record's
section 5.

4 Own checks
============

The own checks ran under ``make signoff`` after the sign-off command, on the
final database and netlist. All six passed, as given in the following table.

============  ===============================================================
Check         Result
============  ===============================================================
scan_shift    16 chains, 18,653 flops, every chain shifts at its stitched
              length
xprop         no control output unknown in 300 cycles after reset
              (``desc_ready`` was unknown for 283 in run signoff-closure)
clock_tree    all sinks 285.1 to 345.3 ps at SS (mean 306.4), skew 60.2 ps;
              port registers 301.4 to 345.3 ps (mean 328.6); SRAM clock pins
              296.1 to 324.8 ps; TT 223.1 to 270.7 ps, FF 187.5 to 228.9 ps
hold_buffers  1.96% of the cell area (348.6 um2, 3,416 cells)
slvt_share    18.18% of 128,014 cells
floorplan     every item, starting utilization 48.42%
============  ===============================================================

The latest sink is now a port register of ``u_sched_out``
(``xsel_data[20]``), and the earliest a register behind the write-data gate
of ``u_im[2].u_enqueue``.

5 Release run
=============

The release run (``signoff run --release``, ``-j 4``, its own ``--out``) ran
on the same database beside the sign-off run and took about 3,850 s. It
applied the release bars and ended in SIGNOFF PASS: 30 checks passed, the
record check among them (24 of 24 figures against ``runs/signoff.csv``), and
antenna, rebuilt, levels and faults had nothing to judge. Its DRC deck ran on
116 of the die's 580 windows, and 57,454 markers in 18 rules that stock
blocks also break were not judged, as in the sign-off run. The one control
mutant that survives is the one listed in section 12 of the specification.

6 Hand-off
==========

``make handoff HANDOFF_RUN=signoff-release HANDOFF_JOBS=3`` ran in the same
clone after the sign-off run and took 22 minutes. Every check of the views
passed (views at SS, TT and FF, SPEF, SDC of ``func`` and ``shift``). The
manifest names commit 078043c with local changes, and the only change in that
working tree was ``runs/signoff.csv``, written by the sign-off run's
``--record``.
