Own sign-off checks on bad inputs
=================================

Each of the project's own checks prints what it measured and exits with 1
when its target is missed. Each was run once on an input that must fail, to
show that it does. The runs below were made on 21 December, on the first
placed database of the RTL of 06:39 (MC_WINDOW = 2, 125,368 cells after
synthesis) and on a small scratch block.

The scratch block is the flow's own gcd example, taken to placement by the
stock flow under build/, with its 35 flops swapped to SDFH, 33 scan ports
added and the backend stages run on it to GDS. It is never part of the
project. It was used where the block itself has no bad case yet.

1. Results
----------

The table lists the input of each demonstration and what the check printed.

==================  =====================================  =====  =======================================
Check               Bad input                              Exit   Figure printed
==================  =====================================  =====  =======================================
scan shift          scan_chains.txt with position 600 of   1      chain 5: 31 of 66 bits wrong at the
                    chain 5 deleted, on the stitched              listed length 1164, none at 1165
                    netlist of the block
hold buffers        scratch block after CTS                1      12.70 % of cell area (limit under 10 %)
SLVT share          scratch block after CTS                1      37.30 % of cells (limit 35 %)
clock tree          block before CTS (3_stitch.odb)        1      no parasitics could be extracted, so
                                                                  no latency was measured
xprop               none yet                               1      the RTL does not compile in Icarus
==================  =====================================  =====  =======================================

2. Scan shift
-------------

The chain file was copied without the line for position 600 of chain 5, and
the check was run on the netlist written from 3_stitch.odb, whose chains are
all 1,165 flops long. With the true file the same netlist passed: all 16
chains shifted 65 bits with no mismatch, inverted, and mismatched at one
flop more and one flop less. With the bad file it printed::

    chain  length  inverted   bits  mismatches  at length-1  at length+1
        5    1164        no     66          31           38            0
    scan shift: FAIL, 1 chains do not shift the pattern at their stitched length

The zero in the last column shows the true length, 1,165.

3. Hold buffers and SLVT share
------------------------------

Both checks read only the database. On the scratch block after CTS, where
hold repair had added 101 buffers to 488 cells, they printed::

    Hold-buffer area                  7.4 um2  (101 cells)
    Share                           12.70 %  (limit under 10 %)
    hold buffers: FAIL

    all         488 cells, SLVT 37.30 % (limit 35 %)
    SLVT share: FAIL

4. Clock tree
-------------

The check extracts parasitics from the routed database. On the placed block
before CTS it stopped with the lines below and exit code 1, so an unrouted
database can never pass it::

    [WARNING RCX-0107] Nothing is extracted out of 122205 nets!
    Error: check_clock_tree.tcl, 36 cannot read file build/backend/clock_tree/clock_tree.spef.

On the routed scratch block, before a root delay was added to the tree, it
measured the latency that it is meant to judge and failed on it::

    port registers          35      71.6      72.4      72.8       1.2
    clock tree: FAIL, port registers span 71.6 to 72.8 ps, outside 290 to 350 ps

5. Not shown
------------

The four-state check has not been seen failing on an unknown output. Icarus
13 does not compile the RTL of 06:39 (165 elaboration errors at
gsch_enqueue.sv lines 155, 173, 174, 238 to 240 and 645, and
gsch_sched_out.sv lines 89 and 150, each a variable index into a packed
array followed by a part select), so the check fails before it simulates.
Its bad case is a run with --reset-cycles 0, in which no register is ever
reset. The floorplan targets are judged by scripts/check_floorplan.tcl,
whose own demonstration is in the run record check-floorplan-demo.
