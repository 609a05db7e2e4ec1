Floorplan check on a bad database
=================================

The floorplan check (scripts/check_floorplan.tcl) was run three times on the
floorplan database of the synthesis of 06:17 (161,807 cells), to show that it
passes a good layout and fails a bad one.

1. Runs
-------

The three runs are listed below.

=====================================  ==========  =====================================
Input                                  Exit code   Checks that failed
=====================================  ==========  =====================================
2_floorplan.odb as built               0           none
2_floorplan.odb, MAX_ROUTING_LAYER=M8  1           signal layers
copy with u_im[5] queue 10 um higher   1           IM5 flush, IM5 pins on track,
                                                   SRAM keep-outs (37 rows)
=====================================  ==========  =====================================

The copy was made by a scratch script that set the queue macro of IM5 to
PLACED, moved it 10 um north and wrote the database under another name. The
lines printed for it were::

    FAIL IM5 flush                    both macros on the south core edge
    FAIL IM5 pins on track            every signal pin centre on an M4 track
    FAIL SRAM keep-outs               37 rows within 1 um of a macro
    check_floorplan: 3 check(s) failed

The CI checks (flow/ci_checks.tcl) failed on the same copy with
``u_im\[5\].u_mcast_queue/u_macro is PLACED, not fixed``. The moved macro
still lay inside the core and on the grid, so only the status test caught it.
