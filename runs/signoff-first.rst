First whole sign-off run
========================

The routed database of run route-freeze (RTL of commit 5e5e57e) was filled,
written and streamed with the committed stages, and the sign-off command was
run on it whole, in both modes, with its figures recorded in signoff.csv
beside this record::

    make signoff SIGNOFF_FLAGS=--record

The stages and the project's own checks ran from that target. Its call of the
sign-off command stopped at once, because the default output folder held the
report of an early run, so the command was started by hand with the same
arguments and its own folder (``--out build/signoff/gauley_sch --record``),
which the target now uses. The run took 48 minutes. Its verdict::

    SIGNOFF FAIL gauley_sch (not signed off): 25 passed; failed: structure, slack, electrical

1 Results
---------

The main figures are given in the following table. Timing is on extracted
parasitics at each corner, with clocks propagated.

==============================  ================================  ========
Figure                          Result                            Check
==============================  ================================  ========
Setup WNS, func                 +109.3 ps SS, +310.3 TT, +392.6   pass
                                FF
Hold WNS, func and shift        -1.9 ps SS (1 of 38,195           fail
                                endpoints), +4.5 TT, +4.1 FF
Slew at SS                      8 pins at 349 ps (limit 320)      fail
Port buffers                    scan_in[14] unbuffered            fail
Structure                       16 constant outputs, 41 unread    fail
                                inputs not listed
Clock latency, mean at SS       304.7 ps, skew 49.9 ps            pass
Port register skew at SS        20.9 ps (limit 62.5)              pass
Clock slew at TT                37.8 ps (limit 60)                pass
Power, workload at TT           109.0 mW (76.5 mW macros)         pass
Static IR drop                  1.94% VDD, 1.87% VSS (limit 3%)   pass
Routing                         0 violations, 0 opens, 0 shorts   pass
DRC deck                        0 violations on 116 of 580        pass
                                windows
Cells placed, area              127,255, 17,619.1 um2             pass
Utilization                     53.2% of the core                 pass
Mutants                         30 of 30, 19 of 20                pass
Coverage                        100% lines, 98.3% branches        pass
==============================  ================================  ========

The project's own checks ran on the same database. Their results are given
below.

==============  =====================================================  ======
Check           Result                                                 Status
==============  =====================================================  ======
scan_shift      16 chains, 18,653 flops, 1,230 shift cycles            pass
xprop           desc_ready unknown in 283 of 300 cycles                fail
clock_tree      all sinks 282.8 to 332.7 ps, port registers from       fail
                283.8 ps (floor 290), skew 49.9 ps
hold_buffers    325.5 of 17,619.1 um2 (1.85%), 3,190 cells             pass
slvt_share      22,927 of 127,255 cells (18.0%)                        pass
floorplan       stopped on a script fault, then passed (see below)     fail
==============  =====================================================  ======

2 Failures and their causes
---------------------------

The hold miss and one port-buffer miss have one cause. The scan stitching
connected ``scan_in[14]`` straight to the SI pin of its chain's first flop once
the scan-input tie was removed, so that path has neither the input buffer nor
a hold buffer::

    hold/func/SS fail -0.001867 ns (at least 0), scan_in[14] to u_ahb_regs/mc_discards[17]$_SDFF_PP0_/SI

The slew misses are on two placement repair buffers in the register slave,
which met the limit on global-route parasitics but not once extracted::

    slew/func/SS fail 8 pins over; worst u_ahb_regs/place8546/A 0.349 ns (at most 0.32)

The structure check lists the reserved descriptor bits 11:8, the unused AHB
inputs and the grant bits 1:0, which are zero by the interface. These are now
listed under ``[[allow]]`` with their reasons, and a run of
``--only structure`` on the same database then passed.

The clock tree met the 350 ps limit at every sink, but the earliest port
register is now 6.2 ps below the 290 ps floor. The root delay of the clock
tree stage was aimed at the global-route estimates of run clock-root (297.0 to
355.7 ps), which read about 20 ps above the extracted arrivals.

The floorplan check stopped on a method that the database's wires do not have
(dbWire getShapes). It now decodes each wire, and on the same database it
passed all 51 items. Given a top signal layer of M5 in place of M7, it failed
as it should::

    FAIL signal wiring                5264 signal nets above M5

3 ECO
-----

The ECO stage measured the extracted slack first (setup +109.3 ps at SS, hold
-1.7 ps at SS and +4.1 ps at FF, its own extraction) and tried to repair it
twice. Hold repair added 4 buffers for 6 endpoints each time. In the first
attempt every cell could move in legalisation, and the router stopped after 11
minutes of its first pass, at 47 GB::

    [ERROR DRT-1231] Pin u_im\[2\].u_enqueue/g_slot\[2\].bitmap\[47\]$_DFF_P_/SE does not have access point

In the second attempt the old cells were locked (the first locking also locked
the new buffers, which legalisation then could not move, DPL-0033), and the
changed nets were routed in a session without parasitics. The router stopped
on the same pin after 12 minutes. The repair is therefore off by default
(``ECO_REPAIR``), the stage writes the routed database as it is, and the
scripted repair keeps new cells a site away from their neighbours for its
next attempt. That attempt has not been run.

4 Not run or not judged
-----------------------

The DRC deck ran on 116 of the die's 580 windows, as the command draws them,
and left out 57,550 markers of 17 rules that stock blocks also break. The SRAM
views are typical only, so paths through the macros are estimates, and their
power is what their Liberty and the limits give. There is no LVS deck for
ASAP7, so LVS traced the GDS's metal to the cells' pins. The four-state check
runs on the final netlist only, because Icarus does not compile the RTL.
