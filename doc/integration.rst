.. ===========================================================================
.. integration.rst : notes for chip integration of Gauley-SCH
.. ===========================================================================

============================
Gauley-SCH integration notes
============================

1 Block
=======

Gauley-SCH is delivered as one flat hard block, ``gauley_sch``, in ASAP7. Its
ports, streams and registers are specified in the Gauley-SCH interface
document, and its design in the Gauley-SCH specification. This note gives what
the chip needs to place, time, clock, power and start the block.

2 Views
=======

``make`` builds every view from the repository. The views and their targets
are listed below. None of them is committed.

==================  ==========================================  ===============
View                File                                        Target
==================  ==========================================  ===============
GDS                 build/backend/6_final.gds                   ``gds``
Netlist             build/backend/6_final.v                     ``eco``
Placed and routed   build/backend/6_final.odb                   ``eco``
Parasitics          build/signoff/gauley_sch/parasitics/        ``signoff-run``
Constraints         constraints/func.sdc and shift.sdc
==================  ==========================================  ===============

The SRAM macros have typical Liberty views only, so every timing figure on a
path through them is an estimate.

3 Outline and pins
==================

The outline is a 3:2 rectangle, wide east to west. Descriptor and grant
streams are on the west edge, select, copy-mask and credit streams on the east
edge, and AHB-Lite, scan, ``clk`` and ``rst_n`` on the south edge, with
``clk`` and ``rst_n`` at its centre. Signals use M1 to M7, and M8 and M9 carry
the supply mesh, which the chip grid joins from above.

4 Timing
========

Port budgets count from the mean clock arrival at the block's port registers,
so the neighbors budget against that arrival. Every port is registered next to
its pin. The budgets are given below.

====================================  =========  ===========
Ports                                 Direction  Budget (ps)
====================================  =========  ===========
``desc_*``                            in, out    625
``grant_*``                           out        600
``xsel_*``, ``cmask_*``               out        450
``credit_return``                     in         500
``ahb_*``                             in, out    550
Other ports in ``func``               in, out    625
Every port in ``shift`` (10 ns)       in, out    4000
====================================  =========  ===========

The clock tree is built for an insertion delay of at most 350 ps to every flop
and SRAM clock pin, 290 to 350 ps at the port registers, and at most 80 ps of
skew, at SS. In the routed layout of run signoff-first the mean arrival at the
registers is 304.7 ps at SS, 239.6 ps at TT and 202.5 ps at FF, and the sinks
span 282.8 to 332.7 ps at SS. The earliest port register is clocked at
283.8 ps at SS, 6.2 ps before the 290 ps target, which is still open.

5 Reset and start
=================

After ``rst_n`` has been low and risen again, the block schedules nothing until
software sets CTRL.START. The start sequence is:

1. Write every group that multicast traffic will use (low word, then high
   word), because the group table is not cleared by reset.
2. Write LIMIT for each link to the free space of its OM queue, if it differs
   from the reset value of 8.
3. Wait until every OM queue has drained, then set CTRL.START.

A reset of this block alone loses every queued cell from the scheduler's view,
so the IMs must send their descriptors again or drop the cells (interface
section 8).

6 Test
======

Every flop is a scan flop, stitched into 16 chains from ``scan_in[c]`` to
``scan_out[c]``. ``scan_en`` selects shift and is also the test enable of every
clock gate. Scan shift runs at up to 100 MHz.
