.. ===========================================================================
.. integration.rst : notes for chip integration of Gauley-SCH
.. ===========================================================================

============================
Gauley-SCH integration notes
============================

1 Block
=======

Gauley-SCH is delivered as one flat hard block, ``gauley_sch``, in ASAP7. It
contains the whole scheduler and its 16 SRAM macros (8 fakeram_256x64 and
8 fakeram7_256x32), and it runs on one clock, ``clk``, at 800 MHz. The die is
280.80 x 190.08 um, and the outline and the pin order are fixed since RTL
freeze (Gauley-SCH specification, section 13). The ports, streams and
registers are specified in the Gauley-SCH interface document, and the design
behind them in the Gauley-SCH specification.

The block is signed off (run signoff-release). Every measured figure is given
in section 10, which is generated from the reports of one run and names it.

2 Views
=======

2.1 Views and reports
---------------------

``make handoff`` builds the views below into ``build/handoff/`` from the routed
database, its GDS and the parasitics of the sign-off run. None of them is
committed.

===============================  =============================================================
File                             Contents
===============================  =============================================================
``gauley_sch.gds``               Layout, as streamed by the flow
``gauley_sch.lef``               Abstract: signal pins, supply pins on M8 and M9, and
                                 obstructions on every used layer over the bounding box of
                                 the block's shapes (up to y = 185.885 um)
``gauley_sch.v``                 Netlist without physical-only cells (taps, fillers, decaps)
``gauley_sch_physical.v``        Netlist with every cell and its supply pins
``gauley_sch_CORNER.lib``        Liberty timing model of mode ``func`` at SS, TT and FF
``spef/gauley_sch_CORNER.spef``  Extracted parasitics of the sign-off run at SS, TT and FF,
                                 with divider ``/`` and the slashes of the flat names
                                 escaped, so that they annotate the Verilog netlist
``gauley_sch_MODE.sdc``          Constraints of ``func`` and ``shift``, written out on the
                                 routed layout with propagated clock
``liberty/CORNER/``              Sequential cell libraries of the kit as the hand-off timing
                                 reads them (section 9)
``reports/``                     Timing, clock and check reports, and the insertion-delay file
``manifest.txt``                 Run name, commit, layout, and size and sha256 of every file
===============================  =============================================================

The text reports, the insertion-delay file and the manifest are also copied to
``handoff/`` at the repository root, which is committed. These files are listed
below.

===============================  ============================================================
File                             Contents
===============================  ============================================================
``timing_MODE_CORNER.rpt``       Summary, path groups, ports against their budgets and the
                                 worst paths, for each mode and corner
``clock_CORNER.rpt``             Insertion delay by kind of sink and by interface, budget
                                 reference register and clock tree cells
``checks.rpt``                   Results of the hand-off checks
``insertion_delay.csv``          Clock arrival at the port registers by corner and interface
``manifest.txt``                 As in ``build/handoff/``
===============================  ============================================================

The insertion-delay file is the one that the neighbors budget against. Its
columns are given below. Lines that begin with ``#`` are comments.

====================  =====================================================================
Column                Meaning
====================  =====================================================================
``run``               Name of the hand-off run
``corner``            ``SS``, ``TT`` or ``FF``
``interface``         ``desc``, ``grant``, ``xsel``, ``cmask``, ``credit`` or ``ahb``
``registers``         Number of port registers of the interface
``earliest_ps``       Earliest clock latency of those registers, in ps
``mean_ps``           Mean clock latency of those registers, in ps
``latest_ps``         Latest clock latency of those registers, in ps
``budget_mean_ps``    Mean arrival at every register, from which the port budgets count
====================  =====================================================================

The latency of a register is the mean of its early and late arrival, in mode
``func`` on extracted parasitics. Port registers are those that capture from a
functional input or launch to a functional output. The clock, reset and scan
ports are left out, because no neighbor budgets against them.

2.2 Building the views
----------------------

The hand-off runs after the sign-off run, on the same layout:

::

    make signoff
    make handoff HANDOFF_RUN=NAME
    scripts/write_integration_figures.py NAME

``make handoff`` first checks that the sign-off report recorded the sha256 of
the routed database and the GDS that are handed off, so that the parasitics
belong to this layout. It then writes the netlists and the abstract, copies
the GDS and the SPEF files, and writes the timing reports of each mode and
corner, the clock report and Liberty model of each corner, the constraints of
each mode and the insertion-delay file. Each step runs again only when the
sha256 of its inputs or the run name changes, and it logs its time and peak
memory in ``build/handoff/logs/``.

The hand-off checks follow. The abstract is compared with the layout
(outline, pins, supply pins and obstructions), each Liberty model is timed
against the flat timing of the layout, each distinct SPEF file must annotate
every loaded net of the netlist, and each constraint file must read on the
netlist without a message. Their results go to ``checks.rpt``. A failed check fails the target, but the reports and the
manifest are still copied, so that the failure is kept with them.
``HANDOFF_RUN`` names the run in every report (``handoff`` if it is not given).
The last command refreshes section 10 from that run.

3 Outline and pins
==================

3.1 Outline
-----------

The die is 280.80 x 190.08 um, with the core 4.32 um inside each die edge.
Signals use M1 to M7, and M8 and M9 carry the supply mesh (section 6.2). The
abstract obstructs every layer over the whole outline, so chip wiring must
not cross the block and meets it only at its pins.

3.2 Pins
--------

The pins stand where the frozen floorplan of run place-freeze put them, and
``flow/pins.tsv`` lists every one with its box. Each pin is 0.024 um wide and
0.084 um deep, on the die edge, and the pins of a group are 0.096 um apart.
The west and east edges use M4, the south edge uses M5, and the north edge has
no pin.

The west edge carries one group of 36 pins for each IM, listed below from north
to south.

=====  =====================  ====================
Group  Rows in the pin table  y (um)
=====  =====================  ====================
IM0    252 to 287             166.656 to 170.040
IM1    216 to 251             143.712 to 147.096
IM2    180 to 215             119.904 to 123.288
IM3    144 to 179             96.192 to 99.576
IM4    108 to 143             91.584 to 94.968
IM5    72 to 107              67.872 to 71.256
IM6    36 to 71               44.064 to 47.448
IM7    0 to 35                20.352 to 23.736
=====  =====================  ====================

Within the group of IM i the pins run from south to north in this order:
``desc_valid[i]``, ``desc_data[16i]`` to ``desc_data[16i+15]``,
``desc_ready[i]``, ``grant_valid[i]``, ``grant_first[i]``, then
``grant_data[16i]`` to ``grant_data[16i+15]``.

The east edge carries one group of 22 pins for each index n, listed below from
north to south. Group n holds the select stream of CM n, the copy-mask stream
of OM n and the credit returns of the eight links of CM n.

=====  =====================  ====================
Group  Rows in the pin table  y (um)
=====  =====================  ====================
0      154 to 175             166.368 to 168.408
1      132 to 153             142.560 to 144.600
2      110 to 131             118.848 to 120.888
3      88 to 109              95.040 to 97.080
4      66 to 87               92.640 to 94.680
5      44 to 65               68.832 to 70.872
6      22 to 43               45.120 to 47.160
7      0 to 21                19.968 to 22.008
=====  =====================  ====================

Within group n the pins run from south to north in this order:
``xsel_first[n]``, ``xsel_data[4n]`` to ``xsel_data[4n+3]``,
``cmask_first[n]``, ``cmask_data[8n]`` to ``cmask_data[8n+7]``, then
``credit_return[8n]`` to ``credit_return[8n+7]``.

The south edge carries the groups below, listed from west to east. ``clk`` and
``rst_n`` are at the centre of the edge.

==============  ====  ====================  ==============================================
Group           Pins  x (um)                Order from west to east
==============  ====  ====================  ==============================================
``scan_in``     16    90.432 to 91.896      By name as text: ``scan_in[0]``,
                                            ``scan_in[10]`` to ``scan_in[15]``, then
                                            ``scan_in[1]`` to ``scan_in[9]``
``scan_en``     1     134.784 to 134.808
``scan_out``    16    134.880 to 136.344    ``scan_out[9]`` down to ``scan_out[1]``,
                                            ``scan_out[15]`` down to ``scan_out[10]``,
                                            then ``scan_out[0]``
``clk``         1     139.392 to 139.416
``rst_n``       1     140.352 to 140.376
AHB-Lite        94    144.480 to 153.432    Bits of the data, address and control buses
                                            interleaved as in the pin table, with the
                                            unused ``ahb_hburst``, ``ahb_hmastlock``,
                                            ``ahb_hprot`` and ``ahb_htrans[0]`` last
==============  ====  ====================  ==============================================

4 Timing
========

4.1 Modes
---------

The block is timed in the two modes below. Both use a setup uncertainty of
40 ps, a hold uncertainty of 10 ps, and 5% on-chip variation on cells and nets
(10% on the SRAM arcs, section 9).

=========  ============  ==============  =======================  =====================
Mode       Clock period  ``scan_en``     Constraints              Use
=========  ============  ==============  =======================  =====================
``func``   1250 ps       0               constraints/func.sdc     Operation and capture
``shift``  10000 ps      1 (timed from   constraints/shift.sdc    Scan shift
                         release 1.2)
=========  ============  ==============  =======================  =====================

The slack of each mode and corner is given in section 10.2, and the paths of
each port bus against its budget in the timing reports of the hand-off.

4.2 Port budgets
----------------

Every port budget counts from the mean clock arrival at the block's registers.
``constraints/ports.tcl`` takes that arrival as the clock at one reference
register, the register whose clock arrival is nearest the mean at every corner
(SRAM clock pins left out), and names its clock pin as ``-reference_pin`` in
every input and output delay. The budget is therefore the part of the cycle
that belongs to the neighbor, on the assumption that the neighbor's port
register is clocked at the block's mean arrival. The mean arrival and the
reference register are given for each corner in section 10.3 and in the clock
reports.

The budgets are given below. The part left to the block is the period less
the budget and the 40 ps setup uncertainty.

================================================  =========  ===========  =================
Ports                                             Direction  Budget (ps)  Block's part (ps)
================================================  =========  ===========  =================
``desc_valid``, ``desc_data``                     in         625          585
``desc_ready``                                    out        625          585
``grant_valid``, ``grant_first``, ``grant_data``  out        600          610
``xsel_*``, ``cmask_*``                           out        450          760
``credit_return``                                 in         500          710
``ahb_*``                                         in, out    550          660
``scan_in``, ``scan_out``                         in, out    625          585
Every port in ``shift``                           in, out    4000         5960
================================================  =========  ===========  =================

``scan_en`` is static in ``func``, where the constraints hold it low by case
analysis, so it has no budget there. In releases 1.0 and 1.1 the ``shift``
constraints hold it high as well, and no path from ``scan_en`` is timed in
either mode. From release 1.2 the ``shift`` constraints time it against the
4000 ps budget to the scan enables of the flops and the test enables of the
clock gates, at setup and hold. In release 1.2's hand-off (run
signoff-release-1-2, ``shift`` timing reports) its worst path has +4062.1 ps
of setup slack at SS with the 4000 ps budget as input delay, so ``scan_en``
may change up to 8062.1 ps after the reference clock edge, and +2.7 ps of hold
slack at FF with a minimum delay of 0 ps, so it must not change more than
2.7 ps before that edge.

The minimum delay is 0 ps at every port in both modes. In the constraints
every input is driven by ``BUFx4_ASAP7_75t_L`` and every port carries 5 fF.
The Liberty models are written without these drivers and loads, so the chip
applies its own.

``rst_n`` has no budget. Its path is bounded to 1250 ps from the pin without
clock latency, and it has no hold check, because it enters only through the
two-stage reset synchronizer.

5 Clock
=======

``clk`` enters at the centre of the south edge and drives one tree to every
register and every SRAM clock pin. The tree is built for an insertion delay of
at most 350 ps to every sink, 290 to 350 ps at the port registers, and at most
80 ps of skew, at SS (Gauley-SCH specification, section 6).

For the chip clock tree the block is one sink with an internal insertion delay
equal to its mean arrival at each corner (section 10.3). The chip tree must
reach the ``clk`` pin earlier than the neighbors' port registers by that delay,
so that the block's mean arrival lines up with the neighbors' clock and the
port budgets of section 4.2 hold. The port registers of each interface spread
around the mean as given in section 10.4, and ``insertion_delay.csv`` holds
the same figures for the neighbors' budgets. The skew check of section 10.3
takes every register on a port path, while these figures leave out the clock,
reset and scan ports, so their counts of port registers differ.

6 Power
=======

6.1 Power and IR drop
---------------------

Section 10.5 gives the power at TT on the testbench workload (uniform unicast
at 90% load on every port), split into macros, clock, sequential,
combinational and leakage power, and the static IR drop of each rail at that
power. Both figures are estimates, because the SRAM macros are modelled by
their Liberty views with 3.0 mW for each fakeram_256x64 and 2.0 mW for each
fakeram7_256x32 (Gauley-SCH specification, section 10).

The IR drop is measured with ideal supplies at the block's M9 pins. The drop
of the chip grid up to those pins adds to it, so the chip grid may use only the
part of the 3% limit of each rail that the block leaves.

6.2 Supply mesh
---------------

The grid of ``flow/pdn.tcl`` is given below. Pitches, widths and spacings are
in um, and the spacing is that between the VDD and the VSS strap of a pair.

=====  ===========  =====  =======  =====  ====================================
Layer  Direction    Width  Spacing  Pitch  Use
=====  ===========  =====  =======  =====  ====================================
M1     East-west    0.018           0.54   Rails along the rows
M2     East-west    0.018           0.54   Rails along the rows
M5     North-south  0.12   0.072    5.4    Straps, also over the SRAMs' M4 pins
M6     East-west    0.288  0.096    5.4    Straps
M7     North-south  0.544  0.544    21.6   Join M6 to M8 only
M8     East-west    1.6    1.6      21.6   Mesh
M9     North-south  1.6    1.6      21.6   Mesh and supply pins
=====  ===========  =====  =======  =====  ====================================

The mesh straps of the layout of run signoff-first are placed as below, by the
centre of each strap in die coordinates.

=====  ===  ==========================  =================================
Layer  Net  Straps                      Centres (um)
=====  ===  ==========================  =================================
M9     VSS  13, y 4.311 to 185.769      x = 8.32 + 21.6 k, k = 0 to 12
M9     VDD  13, y 4.311 to 185.769      x = 11.52 + 21.6 k, k = 0 to 12
M8     VSS  9, x 6.048 to 268.320       y = 8.32 + 21.6 k, k = 0 to 8
M8     VDD  9, x 7.136 to 271.520       y = 11.52 + 21.6 k, k = 0 to 8
=====  ===  ==========================  =================================

The supply pins of the layout are the 13 M9 straps of each net, and the
abstract also gives the 9 M8 straps of each net as pins. The chip grid joins
the block from above. Chip straps on the Pad layer (east-west in ASAP7) can
cross the block and join every M9 strap of their own net with V9 vias where
they cross it. Chip M9 straps over the block must lie exactly on the block's
straps, at the same x and width. The M8 straps end inside the die, so the
chip cannot join them at the edge of the block.

7 Reset and start
=================

``rst_n`` is asynchronous and active low. It passes a two-register
synchronizer, and an internal synchronous reset then clears the block, so
``clk`` must run while ``rst_n`` is low. ``rst_n`` must be held low for at
least two cycles of ``clk``, and a shorter request may be ignored. On entry
``desc_ready`` falls, no new slot starts, the beats of a slot that has already
committed are all sent, and the internal reset follows. On exit ``desc_ready``
rises and the first ``*_first`` beat follows some cycles later. The clock edges
of each event, and how an AHB transfer is held or ended with ERROR around a
reset, are given in the Gauley-SCH interface document, section 8.

After a reset CTRL.START is 0. No link is available, every outstanding count
is held at zero and every credit return is ignored, so the block schedules
nothing. Software starts the block as follows:

1. Write every group that multicast traffic will use, the low word at
   0x800 + 8g before the high word at 0x804 + 8g, because no reset clears the
   group table.
2. Write LIMIT for each link whose OM queue space differs from the reset
   value of 8.
3. Wait until every OM queue has drained, then write 1 to CTRL.START. From
   then STATUS.RUNNING reads 1. From release 1.1, CTRL bit 1 (OFFER_OFF)
   shares the word, so 0x1 starts the block with the offer round and 0x3
   without it. The switch may be written at any time and takes effect at a
   slot's snapshot (Gauley-SCH interface document, section 9.5).

After a reset of this block alone, every queued cell is lost to the
scheduler. The IMs must send those descriptors again or drop the cells, and
every ring index is free (Gauley-SCH interface document, section 8).

8 Test
======

Every flop is a scan flop (SDFH), stitched by location into 16 chains from
``scan_in[c]`` to ``scan_out[c]``. The scan figures are given below.

====================  =============================================================
Item                  Value
====================  =============================================================
Chains                16, lengths in section 10.8
Shift clock           ``clk`` at up to 100 MHz (10 ns, constraints/shift.sdc)
Shift enable          ``scan_en`` high for the whole of shift
Functional mode       ``scan_en`` held low
Capture               ``scan_en`` low, timed by the ``func`` constraints
Clock gates           ``scan_en`` is also the test enable of every clock gate
Chain order           Each chain takes one north-south strip of the core and runs
                      north along its west half and back south along its east
                      half, so that both ends lie near the south edge
====================  =============================================================

``scan_en`` must be held low in functional operation, because the ``func``
constraints time only the data inputs of the scan flops with it low. Each flop
passes its inverted output to the next, so a chain of odd length delivers the
shifted data inverted at ``scan_out`` (section 10.8). No chain ends on the
first stage of the reset synchronizer.

9 Estimates and limits of the views
===================================

The views have the limits below, each of which the chip team must allow for.

* The SRAM macros have typical Liberty views only. Their arcs carry a 10%
  derate in place of 5% at every corner, and every path through a macro is an
  estimate, in the flat timing and in the Liberty models alike.
* Power and IR drop rest on the macros' Liberty views and on the macro power
  of section 6.1, and are estimates. The activity comes from a simulation
  without cell delays, so glitch power is left out.
* The sign-off DRC deck ran on a share of the die's windows, drawn by the
  sign-off command, and markers of rules that stock blocks also break were not
  judged (section 10.7). The SRAM macros have no layout and were taken as
  their LEF pins.
* ASAP7 has no LVS deck. LVS traced the metal and vias of the GDS to the
  cells' pins, and no device was extracted.
* One set of extraction rules serves every corner, so the three SPEF files
  are the same and the corners differ only in cell timing.
* The kit has no antenna rules, so antennas were not checked.
* The Liberty models cover mode ``func``. They carry no derate and no clock
  uncertainty, because OpenSTA sets them aside while it writes a model, so the
  chip applies its own. They give one, late, clock-to-output delay, so hold
  at the block's outputs should be timed flat. Mode ``shift`` is given by its
  constraints for flat timing.
* The kit's sequential libraries give the clock-gate arc a condition under
  which no rising edge passes a clock gate with ``scan_en`` high, and the
  registers behind it go untimed in shift. The hand-off timing reads copies
  without that condition (``build/handoff/liberty/``), and flat chip timing of
  shift must do the same.
* Equivalence with the RTL was proved with ``scan_en`` low only.

10 Figures
==========

The figures below are written by ``scripts/write_integration_figures.py`` from
the sign-off report, the hand-off insertion-delay file and the scan chain
record of one run, and every table names its run. They are refreshed by
running the script again on a new run (section 2.2).

.. include:: integration_figures.rst

11 Changes in release 1.1
=========================

Release 1.1 is an ECO on release 1.0's routed layout (Gauley-SCH
specification, section 14), signed off in run signoff-offer-off (Gauley-SCH
release notes, section 7). Its views were built by ``make handoff
HANDOFF_RUN=signoff-offer-off`` from the ECO's database, and every hand-off
check passed. ``make handoff HANDOFF_RELEASE=1.1`` and ``HANDOFF_RELEASE=1.0``
still give release 1.1's and 1.0's. For the chip it changes the items below.

===============================  ===============================================
Item                             Change
===============================  ===============================================
Register map                     CTRL (0x004) bit 1, OFFER_OFF, read-write,
                                 reset value 0 (Gauley-SCH interface, sections
                                 9.2 and 9.5). Writes of 0x1 to CTRL, as in
                                 release 1.0, leave it at 0. Bits 31:2 stay
                                 reserved and read as zero
Start sequence                   Section 7: 0x1 starts the block with the offer
                                 round, 0x3 without it
Ports, pins, outline, supplies   None: pins, pin order and outline are those of
                                 release 1.0, checked by the sign-off's frozen
                                 check against release 1.0's database
Scan                             Two more scan flops: chain 13 and chain 11 are
                                 one flop longer each
Views                            All views are written again from the ECO's
                                 layout; the abstract's pins and obstructions
                                 follow the same outline
===============================  ===============================================

The figures of section 10 against release 1.0's (run signoff-release):

===============================  =========================  =================
Figure                           Release 1.1                Release 1.0
===============================  =========================  =================
Setup slack, func, SS/TT/FF      +143.1 / +323.2 / +385.9   +143.0 / +324.3 /
                                 ps                         +385.3 ps
Hold slack, func, SS/TT/FF       +14.5 / +10.5 / +3.8 ps    +13.6 / +11.6 /
                                                            +4.4 ps
Port registers' clock, SS        mean 306.5 ps, skew 39.1   306.4 ps, 38.9 ps
                                 ps, latest 345.6 ps        345.3 ps
Clock pins, skew over all sinks  18,671, 60.4 ps            18,669, 60.2 ps
===============================  =========================  =================

The port registers' arrivals moved by at most 0.3 ps, and a top balanced to
release 1.0's insertion-delay file stays within its budgets.

12 Changes in release 1.2
=========================

Release 1.2 is an ECO on release 1.1's routed layout (Gauley-SCH
specification, section 15), signed off in run signoff-release-1-2
(Gauley-SCH release notes, section 8). The views, reports, insertion-delay
file and manifest in ``handoff/`` and the figures of section 10 are those of
release 1.2, built by ``make handoff HANDOFF_RELEASE=1.2
HANDOFF_RUN=signoff-release-1-2`` from the ECO's database with release 1.2's
constraints; every hand-off check passed. For the chip it changes the items
below.

===============================  ===============================================
Item                             Change
===============================  ===============================================
Reset entry                      ``desc_ready`` is low from the edge at which
                                 the internal reset asserts, one edge earlier
                                 than in release 1.1, and no discard grant is
                                 at the pins in the reset's first cycle
                                 (Gauley-SCH interface, section 8)
Group table                      A high-word write that completes with OKAY at
                                 reset entry is written (section 9.4 of the
                                 interface)
``scan_en``                      Timed in ``shift`` against its 4000 ps budget
                                 (section 4.2)
Ports, pins, outline, supplies   None: checked by the sign-off's frozen check
                                 against release 1.1's database
Scan                             No chain changes; 5 delay cells on the
                                 ``scan_en`` tree
===============================  ===============================================

The figures of section 10 against release 1.1's (run signoff-offer-off):

===============================  =========================  =================
Figure                           Release 1.2                Release 1.1
===============================  =========================  =================
Setup slack, func, SS/TT/FF      +143.1 / +323.0 / +385.5   +143.1 / +323.2 /
                                 ps                         +385.9 ps
Hold slack, func, SS/TT/FF       +13.6 / +10.5 / +4.0 ps    +14.5 / +10.5 /
                                                            +3.8 ps
Hold slack, shift, FF            +2.7 ps (``scan_en``)      not timed from
                                                            ``scan_en``
Port registers' clock, SS        mean 306.6 ps, skew 39.1   306.5 ps, 39.1 ps
                                 ps, latest 345.6 ps        345.6 ps
===============================  =========================  =================

The port registers' arrivals moved by at most 0.1 ps, and
``handoff/insertion_delay.csv`` holds release 1.2's.

13 Release 1.3
==============

Release 1.3 changes only the testbench (Gauley-SCH specification, section
16). Its RTL, netlists, layout and views are those of release 1.2, so
section 12 and the views in ``handoff/`` hold for it unchanged.
