.. ===========================================================================
.. rebuild-release.rst : release 1.0 rebuilt from a clean checkout
.. ===========================================================================

================================================
rebuild-release: make signoff on release 1.0
================================================

1 Build
=======

Release 1.1 starts from release 1.0's routed database as ``make signoff``
leaves it, so release 1.0 was rebuilt first. A clean clone of commit f43375e
(release 1.0, its RTL, bench and flow unchanged) with an empty build folder
ran one ``make signoff`` from 14:31. The stages below, the ECO stage's two
passes and the GDS had finished when this record was written. The whole
sign-off run and the own checks were still running, and their results are
not in this record.

====================  ===========  ============  ===========================
Stage                 Time         Peak memory   Release 1.0 (run
                                                 signoff-release)
====================  ===========  ============  ===========================
Synthesis             540 s        601 MB        269 s, 601 MB
Floorplan, scan swap  33 s         553 MB        17 s
and grid
Global placement      1,271 s      1,867 MB      795 s, 1,868 MB
Placement             225 s        1,231 MB      119 s, 1,232 MB
Scan stitching        29 s         546 MB        14 s
Clock tree            1,960 s      3,126 MB      1,070 s, 3,113 MB
Global routing        1,152 s      5,165 MB      613 s, 5,144 MB
Detailed routing      8,008 s      39,173 MB     4,143 s, 39,131 MB
Fill                  246 s        2,572 MB      130 s, 2,572 MB
====================  ===========  ============  ===========================

Every stage took about twice as long as in run signoff-release. Other runs
shared the machine up to 16:00 (a CI measurement, the bench's mutants and
coverage, and trials of the ECO script), but detailed routing ran alone for
most of its time, so this machine is slower.

2 Same results
==============

At a fixed thread count the flow repeats its results. Every figure that the
stages print equals the one of run signoff-release, as given below.

=========================================  =====================  ==============
Figure                                     This run               signoff-release
=========================================  =====================  ==============
Global routing, SS setup / hold            +141.9 / +32.0 ps      same
Global routing, FF setup / hold            +383.1 / +10.0 ps      same
Detailed routing, violations after the     22,600, 3,690, 2,256   same
first three passes
ECO, extracted before it, SS setup / hold  +142.7 / +4.7 ps       same
ECO, extracted before it, FF hold          -3.7 ps                same
ECO, slew misses before it                 5 pins                 same
ECO pass 1, repair                         15 cells, 29 nets      same
ECO pass 1, check of round 1               3 misses, 3 nets       same
                                           released
ECO pass 1, after it, SS / FF hold         +6.1 / -1.2 ps         same
ECO pass 2, repair                         4 cells, 6 nets        same
=========================================  =====================  ==============

The rebuilt layout database is release 1.0's, byte for byte. Its sha256 is the
one that the hand-off manifest of release 1.0 records::

    bc629b392548f33c034bc0686bb5311a571947da16db0471cfd3dfd71bfde9de  build/backend/6_final.odb

The ECO stage ran both of its passes under this one ``make`` (release 1.0's
second pass had been run by hand), and gave the same database.

3 Sign-off run and own checks
=============================

The whole sign-off run that ``make signoff`` started on the rebuilt layout
was stopped with every other run when the working session ended, before it
had ended; it was not run again. Of the own checks, scan shift and four-state
reset had passed (16 chains, 18,653 flops, every chain shifting at its
stitched length) and the others had not run. Since the layout database is
release 1.0's byte for byte, its sign-off is that of run signoff-release.
The GDS streamed from it has the sha256 951dc65f...725d419c.

The ECO of release 1.1 then ran on this build folder from a checkout of the
project's later commits, in which every stage of ``make signoff`` kept its
output because the sha256 of its inputs had not changed (run record
eco-offer-off, section 1).
