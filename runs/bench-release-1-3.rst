.. ===========================================================================
.. bench-release-1-3.rst : CREDIT_ERR checks of release 1.3's bench
.. ===========================================================================

============================================================
bench-release-1-3: CREDIT_ERR clear taken outside its write
============================================================

1 Fault
=======

One changed condition in the CREDIT_ERR register of ``gsch_ahb_regs``
passed every test of release 1.2's bench::

    old: end else if (apply && word == {PAGE_CREDIT_ERR, 1'(w)}) begin
    new: end else if (!(apply && word == {PAGE_CREDIT_ERR, 1'(w)})) begin

Each CREDIT_ERR word then takes its clear in every cycle except the cycle of
its own clearing write, with the write data registered a cycle before. The
write data register samples ``ahb_hwdata`` in every cycle, and the bench
held that port at the last write's data until the next transfer. The
``credits`` run cleared bit 13 of both words in turn with the same data, and
compared the registers only after both clears, so that the word-0 write's
clear of word 1 went unseen. Outside those writes, the port held zero or
0x2000 while no other bit was flagged.

2 Checks added
==============

``eco/release_1_3.patch`` changes the bench of release 1.2's copy only
(Gauley-SCH specification, section 16):

* ``ahb_hwdata`` carries noise from a generator of its own in every cycle
  outside the data phase of a write, in every run.
* The ``credits`` run writes ones to ID, STATUS, OUTSTANDING and three
  unmapped words while links 13 and 45 are flagged, then compares every
  register with the model.
* It compares every register after the clear of CREDIT_ERR[0] and before
  that of CREDIT_ERR[1].

3 Runs
======

The fault was planted with sed in copies of release 1.2's patched sources
(``build/release-1.2/src``) and the sign-off command's bench check ran on
them with a configuration of the copy. It was also planted in a clone of
the repository, on which ``signoff/gauley_sch.toml`` ran release 1.0's
bench. The ``credits`` run was then repeated
with ``+keep_going`` from the bench binary of that check, and on two more
builds of release 1.3's bench, one without the noise and one without the
noise and the writes of ones, so that each check is seen failing alone.

=================================  ===========  ==================================
Bench on the RTL                   Result       First error
=================================  ===========  ==================================
Release 1.0's bench, fault in      12 of 12     none
release 1.0's RTL                  pass
Release 1.2's bench, fault         12 of 12     none
                                   pass
Release 1.3's bench, no fault      12 of 12     none
                                   pass
Release 1.3's bench, fault         ``credits``  cycle 5121, the register check
                                   fails,       before the new writes: CREDIT_ERR[0]
                                   12 errors    reads 0, model 0x2000 (noise)
Same without the noise             ``credits``  cycle 5259, after the writes of
                                   fails,       ones: CREDIT_ERR[0] reads 0
                                   5 errors
Same without the noise and the     ``credits``  cycle 5247, after the clear of
writes of ones                     fails,       CREDIT_ERR[0]: CREDIT_ERR[1] reads
                                   2 errors     0, model 0x2000
=================================  ===========  ==================================

The error counts are with ``+keep_going``. The ``credits`` run takes 6,458
cycles (6,200 in release 1.2), and every FIGURE line of the bench is
unchanged: 100.1% carried at 90% load, 21 cycles, 100.13% with OFFER_OFF at
1 (run r13-faults below).

The sign-off configuration ``signoff/gauley_sch-release_1_3.toml`` holds the
fault as a ``[[fault]]`` entry, ``eco/faults/credit_err_clear.patch``, which
is planted in release 1.0's RTL before ``make r13-src`` makes the copy. Run
r13-faults, ``signoff run ... --only design,bench,faults``::

    PASS  bench        15 of 15 items passed, 346 s
    PASS  faults       1 of 1 items passed, 353 s
    credit_err_clear: caught by bench:run/test=credits: BENCH FAIL, after:
    ERROR cycle 5121: register 0x200 reads 00000000, model expects 00002000

4 Mutants and coverage
======================

Run r13-function, ``signoff run ... -j 6 --only
lock,design,bench,mutants,coverage`` on release 1.3's copy:

==================  ==================================  =========
Check               Result                              Bar
==================  ==================================  =========
Mutants, all        30 of 30 caught (1 other proved     85%
                    equivalent)
Mutants, control    19 of 20 caught (3 others proved    70%
                    equivalent)
Line coverage       100%, 823 of 823                    90%
Branch coverage     98.3%, 296 of 301                   90%
==================  ==================================  =========

The control survivor is release 1.0's: the matcher's resolve-cycle decode
stuck at 1 (Gauley-SCH specification, section 12.2). The run ended in
SIGNOFF PARTIAL with lock, design, bench, coverage and mutants passed
(mutants 1,039 s at 6 jobs, beside the rebuild of the layout stages).

5 Not run
=========

The whole sign-off run of release 1.3, on release 1.2's rebuilt database,
netlists and GDS, is not part of these runs; it is run record
signoff-release-1-3. Release 1.0's bench (``tb/``) is kept as released and
still passes on the fault.

6 CI
====

``.ci/run`` ran in a fresh clone of commit b963b0b with an empty HOME and no
build folder, while the layout stages of release 1.0 ran beside it on the
same machine::

    function: passed in 622 s (SIGNOFF PARTIAL gauley_sch (not signed off): 4 passed)
    delivered: passed in 1040 s (SIGNOFF PARTIAL gauley_sch-release_1_3 (not signed off): 5 passed)
    place: passed in 1265 s (global_place: done in 828 s, peak memory 1868 MB)
    ci: passed in 1386 s

In the delivered job, ``faults`` passed in 218 s: ``credit_err_clear``
caught by ``bench:run/test=credits``, first error at cycle 5121. Lock had
nothing to compare, as the lock is outside the repository.
