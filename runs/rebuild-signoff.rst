.. ===========================================================================
.. rebuild-signoff.rst : sign-off of the rebuilt release 1.0 and 1.1
.. ===========================================================================

=====================================================
rebuild-signoff: releases 1.0 and 1.1 on the rebuild
=====================================================

1 Runs
======

The routed databases of releases 1.0 and 1.1 in the build folder are those
that one ``make eco-layout`` in a clean clone of commit 03940dc rebuilt byte
for byte (run record eco-release-1-2, section 1; sha256 bc629b39... and
97837c56...). The whole ``--release`` runs of both configurations were made
on them on the current tree, one after the other, beside the CI run of
commit 1bd92cc.

==============================  ==========================================
Run                             Result
==============================  ==========================================
``signoff/gauley_sch.toml``,    SIGNOFF FAIL, 28 passed, record compared
``--release``                   (24 of 24); drc and lvs failed on a missing
                                file
``signoff/gauley_sch-offer_     SIGNOFF FAIL, 24 passed; gatesim, size,
off.toml``, ``--release``       equiv, drc, lvs and record failed on missing
                                files
==============================  ==========================================

The failures were inputs that ``make eco-layout`` does not write, not
results of the layouts::

    drc    files.gds: there is no file build/backend/6_final.gds
    equiv  files.synth: there is no file build/eco/flow/1_2_yosys.v
    drc    files.gds: there is no file build/eco/layout/6_final.gds
    record 1 recorded figures were not measured: synth_cells

``make signoff`` and ``make release-1.1`` build those files before their
sign-off runs; the clean clone had run only the layout stages.

2 Missing checks run again
==========================

``make gds`` (19 s) and ``make eco-synth eco-gds`` (297 s and 18 s) wrote
the files, and the failed checks ran again with ``--only``, each in a folder
of its own. Release 1.0::

    PASS  lvs          7 of 7 items passed, 241 s
    PASS  drc          3 of 3 items passed, 451 s

Release 1.1::

    PASS  size         2 of 2 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  lvs          7 of 7 items passed, 285 s
    PASS  gatesim      24 of 24 items passed, 461 s
    PASS  drc          3 of 3 items passed, 623 s
    PASS  record       2 of 2 items passed, 0 s

3 Not done
==========

The clean sequence of ``make signoff``, ``make release-1.1`` and ``make
release-1.2`` from an empty build folder, with every sign-off run inside it,
was not run as one. The checks of section 2 ran with ``--only``, so these
runs are no sign-off by themselves; together with section 1 every check of
both configurations passed on the rebuilt databases.
