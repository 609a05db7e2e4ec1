.. ===========================================================================
.. specification.rst : Gauley-SCH block specification
.. ===========================================================================

==========================
Gauley-SCH specification
==========================

1 Design
========

Gauley-SCH is the multicast cell scheduler of a 64-port fabric element. The
element switches its ports through a three-stage Clos of 8x8 crossbars: eight
input modules (IM), eight middle modules (CM) and eight output modules (OM),
with no speedup. Each 16-cycle slot of the 800 MHz fabric clock carries one
256-byte cell per port, and in every slot the scheduler issues a schedule of up
to 64 cells. The block is one flat level, ``gauley_sch``, in ASAP7, with about
125,000 standard cells and 16 SRAM macros (section 11).

The ports, streams and registers are specified in the Gauley-SCH interface
document. This document gives the design behind them: the units, the slot
pipeline cycle by cycle, the memories and their access budget, clocking,
reset, modes, floorplan and power.

The algorithm follows "Heuristic Concurrent Dispatching Algorithm for MSM
Clos-Network Switches" (sections 2.1 and 3.2) and the CRRD-OG discussion of
"Packet Dispatching Schemes Supporting Uniform and Nonuniform Traffic
Distribution Patterns". Their unbounded OM output queues are replaced here by
per-link credits.

2 Units
=======

The units and their instance counts are listed below. Instance names are those
of the flattened netlist.

=====================  ======  ===============================  ===========================================
Module                 Copies  Instances                        Function
=====================  ======  ===============================  ===========================================
``gsch_enqueue``       8       ``u_im[i].u_enqueue``            Descriptor buffer, unicast counts, group
                                                                lookup, multicast queue, head window,
                                                                prefetch, beat data
``gsch_matcher``       8       ``u_im[i].u_matcher``            Request, uplink grant and accept for 8
                                                                unicast queues and MC_WINDOW heads,
                                                                offer resolution, pointers
``gsch_mcast_cover``   8       ``u_im[i].u_matcher.u_cover``    Cover check of every head against every
                                                                CM's availability
``gsch_link_arbiter``  64      ``u_cm[m].u_link[k].u_arbiter``  Link grant, offer, owner, outstanding count
``gsch_sched_out``     1       ``u_sched_out``                  Credit input registers, grant, select and
                                                                copy-mask streams, event counts
``gsch_ahb_regs``      1       ``u_ahb_regs``                   AHB-Lite slave, registers, counters,
                                                                group-table staging
``gsch_slot_ctrl``     1       ``u_slot_ctrl``                  Slot cycle, reset sequencing, one
                                                                registered copy per region
``gsch_sync``          1       ``u_reset_sync``                 Two-stage synchronizer for ``rst_n``
``gsch_sram_256x64``   8       ``u_im[i].u_group_table``        fakeram_256x64 with read capture register
``gsch_sram_256x32``   8       ``u_im[i].u_mcast_queue``        fakeram7_256x32 with read capture register
``gsch_clock_gate``    many                                     ICGx1 with ``scan_en`` as test enable
=====================  ======  ===============================  ===========================================

3 Unit interfaces
=================

3.1 Slot control
----------------

``gsch_slot_ctrl`` drives three signals to each of 18 regions (IM 0 to 7, CM 0
to 7, east, south). Each region's copy is its own register, loaded with the
same value as every other copy, so all copies agree in every cycle.

==============  =====  ============================================================
Signal          Width  Meaning
==============  =====  ============================================================
``core_rst``    1      Internal synchronous reset, active high
``slot_run``    1      Slots are running; low from the edge at which the
                       reset request is first seen until the reset is released
``slot_cycle``  4      Cycle within the slot (0 to 15); 0 in the first cycle
                       after the release
==============  =====  ============================================================

A unit takes its snapshot when ``slot_run`` is high and ``slot_cycle`` is 0, and
commits when ``slot_run`` is high and ``slot_cycle`` is 13. If ``slot_run``
falls in mid-slot, the slot's partial state is never committed and is discarded
at the next snapshot or by the reset. ``core_rst`` rises in the cycle after the
last schedule beat of the last committed slot, and at least one cycle after the
reset request is seen. Beats are timed by each unit from ``slot_cycle``: beat j
is presented to the output registers in cycle 13 + j (modulo 16) and is visible
at the pins in cycle 14 + j. Beats 0 to 7 of a committed slot are completed
whatever ``slot_run`` does.

3.2 Enqueue to matcher
----------------------

The snapshot outputs of ``gsch_enqueue`` are registers that are stable during
cycle 0, when the matcher samples them.

===================  ==========  ===============================================
Signal               Width       Meaning
===================  ==========  ===============================================
``uc_avail[k]``      8 x 3       Unicast count of OM k, saturated at 7
``head_valid[h]``    W           Head h is present (h = 0 is the oldest)
``head_elig[h]``     W x 8       Residual fanout of head h, less the OMs held in
                                 the residual fanout of an older head of the same
                                 source port
===================  ==========  ===============================================

The matcher's results are registers loaded at the end of cycle 11 and held until
the end of cycle 11 of the next slot. They describe the final match of the slot.

=======================  ==========  ===========================================
Signal                   Width       Meaning
=======================  ==========  ===========================================
``res_uc_won[k]``        8 x 3       Cells won by unicast queue k (0 to 4)
``res_head_hold[h]``     W           Head h holds an uplink in this slot
``res_head_uplink[h]``   W x 3       Its uplink
``res_head_served[h]``   W x 8       OMs granted to head h in this slot
``res_up_used[m]``       8           Uplink m carries a cell
``res_up_mcast[m]``      8           That cell is multicast
``res_up_om[m]``         8 x 3       OM of a unicast cell on uplink m
``res_up_head[m]``       8 x 3       Head index of a multicast cell on uplink m
=======================  ==========  ===========================================

The enqueue unit copies the heads' ring index, port bitmap and last-copy flag
(``head_resid & ~res_head_served == 0``) into its beat buffer at the end of
cycle 12, and applies the commit at the end of cycle 13: counts fall by
``res_uc_won``, residual fanouts lose ``res_head_served``, and heads left with
no fanout retire.

3.3 Matcher to link arbiters
----------------------------

Each crossing starts at a register and ends at a register, with logic on one
side of the wire only. The buses are indexed by link number 8m + k.

================  ======  =========  ==================  =======================
Signal            Width   Driven in  Logic on            Registered at
================  ======  =========  ==================  =======================
``link_req``      64/IM   2, 5, 8    matcher (accept)    arbiter, end of cycle
``link_gnt``      64/IM   3, 6, 9    arbiter (grant)     matcher, end of cycle
``link_avail``    64      0, 3, 6,   arbiter             matcher, end of cycle
                          9
``link_offer``    64/IM   10         arbiter (offer)     matcher, end of cycle
``link_conf``     64/IM   11         matcher (resolve)   arbiter, end of cycle
================  ======  =========  ==================  =======================

``link_avail`` in cycle 0 is START and the outstanding count below the limit.
In cycles 3, 6 and 9 it is that value less the links granted so far in the slot.
``held_req`` and ``held_gnt`` are each arbiter's registered requests and grants
of the latest round. From them each CM's blocked uplinks are found in cycle 10
(``cm_blocked``), and each available link offers itself, round-robin from its
pointer, to one blocked IM. From release 1.1, ``cm_blocked`` is forced to zero
in a slot whose snapshot found CTRL.OFFER_OFF set (section 14). The owner of each link is registered at the end of
cycle 12 and held until the end of cycle 12 of the next slot
(``owner_valid``, ``owner_im``).

3.4 Schedule output
-------------------

``gsch_sched_out`` registers ``credit_return`` next to the pins and passes it to
the arbiters as ``credit_q``. It sends beat j of a committed slot from the
owners, the matchers' results and the enqueue units' beat data. During cycle
13 + j each enqueue unit drives ``beat_ring``, ``beat_last`` and
``beat_bitmap`` for the multicast cell on its uplink j (j = 0 to 7), and
``beat_discard`` with ``beat_ring`` for a discard in beat j (j = 8 to 15). It
counts the unicast, multicast and discard grants sent in each cycle for the
register slave (``cnt_uc``, ``cnt_mc``, ``cnt_discard``).

3.5 Register slave
------------------

``gsch_ahb_regs`` drives START, the 64 limits and the group-table write
(``gt_wr_valid``, ``gt_wr_addr``, ``gt_wr_data``: one cycle, to all eight
enqueue units at once). From release 1.1 it also drives ``offer_off_slot``,
the copy of CTRL.OFFER_OFF taken at each snapshot, to the gates on
``cm_blocked`` in the arbiters' band (section 14). It takes each arbiter's outstanding count and
credit-error pulse, the event counts and, from each enqueue unit, the number of
heads presented at each snapshot (``heads_presented``).

3.6 SRAM wrappers
-----------------

Each wrapper takes ``ce``, ``we``, ``addr`` and ``wdata`` straight from
registers in the enqueue unit, and captures the macro's read data in a register
next to it. Read data for an access whose inputs were registered at edge t is
therefore in ``rdata`` after edge t + 2, and it stays there until the next read.

4 Slot pipeline
===============

4.1 Cycle by cycle
------------------

A slot runs for 16 cycles and its beats for 8 more. The table below gives what
each unit does in each cycle of slot n. Rounds 2 and 3 repeat round 1 three
and six cycles later.

=====  ===================================  ===================================
Cycle  Matchers (IM side)                   Link arbiters (CM side)
=====  ===================================  ===================================
0      Register the snapshot of counts and  Drive availability: START and
       heads, and the availability          outstanding count below the limit.
                                            Copy CTRL.OFFER_OFF (release 1.1)
1      Fold in the previous round's link
       grants, request, cover check,
       uplink grant
2      Accept, drive link requests          Register link requests
3                                           Grant round-robin, drive grants
                                            and availability
10     Fold in round 3's grants, register   Find blocked uplinks, none while
       the offers                           the copy is set (release 1.1),
                                            offer each idle link to one of them
11     Resolve offers per IM, drive         Register confirms
       confirms, register the results
12     Enqueue copies head data into its    Owners of the slot registered
       beat buffer
13     Commit: counts, residual fanouts     Commit: pointer, outstanding count
       and pointers
14-21  Beats 0 to 7 at the pins
=====  ===================================  ===================================

The commit of slot n is in cycle 13, before the snapshot of slot n+1 in cycle
16. The next slot's requests depend on the pointers and counts of this commit,
which is why the loop is not pipelined across slots.

4.2 Round-loop timing
---------------------

Every crossing between the matchers and the link arbiters starts at a register
and ends at a register, and only one side has logic in the cycle of the
crossing. The matcher's accept logic and the arbiter's grant logic each get
most of a cycle together with their wire. The arbiters of all eight CMs are
placed between the matchers of IM 0 to 3 and those of IM 4 to 7, so no crossing
is longer than about 80 um. Each crossing cycle must close at SS with 40 ps of
setup uncertainty and 5% OCV, and the placed-timing report lists these paths by
name.

5 Memories
==========

5.1 Macros
----------

Each IM owns one copy of the group table and one multicast queue, both
single-port.

=============================  ================  ==========================================
Instance                       Macro             Contents
=============================  ================  ==========================================
``u_im[i].u_group_table``      fakeram_256x64    Egress port bitmap of each of 256 groups
``u_im[i].u_mcast_queue``      fakeram7_256x32   Ring of multicast descriptors: group, OM
                                                 fanout, source port
=============================  ================  ==========================================

The macros have typical Liberty views only, so their arcs carry a 10% derate,
and every figure that rests on them is an estimate. Their inputs come from
registers in the enqueue unit, and their read data (218 ps clock to output) is
captured in a register next to each macro.

5.2 Access budget
-----------------

Each macro can make one access per cycle, so each has 16 accesses per slot. An
IM takes at most 8 cells per slot on average, one per port, and its descriptor
stream can carry up to 16 in a burst. The budget per IM and slot at a steady
multicast load of one cell per port is given below.

================================  ===============  ===============  ===============
Access                            MC_WINDOW = 2    MC_WINDOW = 4    MC_WINDOW = 8
================================  ===============  ===============  ===============
Group table: enqueue lookups      8                8                8
Group table: prefetch lookups     2                4                8
Group table: left for AHB         6                4                0
Multicast queue: writes           8                8                8
Multicast queue: prefetch reads   2                4                8
Multicast queue: left             6                4                0
================================  ===============  ===============  ===============

At MC_WINDOW = 8 each AHB table write therefore takes a cycle from a lookup,
which is seen as back-pressure on ``desc_ready``. A write has priority because
software must be able to change a group in bounded time.

6 Clocking
==========

There is one clock, ``clk``, at 800 MHz, entering at the centre of the south
edge. One tree drives every register and the clock pin of every SRAM macro. The
SRAM clock pins hang on the register tree rather than on a separate macro tree,
so that each macro is clocked together with the registers that feed and
capture it. The targets below are measured at SS by the project's own scripts.

==========================================  ==============
Target                                      Value
==========================================  ==============
Insertion delay, every flop and SRAM pin    at most 350 ps
Insertion delay, port registers             290 to 350 ps
Skew                                        at most 80 ps
Setup uncertainty                           40 ps
Hold uncertainty                            10 ps
On-chip variation, cells and nets           5%
On-chip variation, SRAM arcs                10%
==========================================  ==============

The insertion cap comes from the neighbors, whose port registers sit on the
same balanced chip tree. Port budgets count from the mean clock arrival at the
registers.

Wide register banks that load together (head window entries, beat buffers,
staging and limit registers) are clocked through ``gsch_clock_gate``, an ICGx1
cell whose test enable is ``scan_en``.

7 Reset
=======

``rst_n`` passes through ``gsch_sync`` (two registers) and then through
``gsch_slot_ctrl``, which stops new slots, waits for the beats already
committed and asserts the internal reset. ``core_rst`` reaches every unit as
one of 18 registered copies, one per region, so that no reset net spans the
die. Every register that needs a reset value is reset synchronously, because
no ASAP7 scan flop has an asynchronous reset. Registers of the round loop that
are loaded at each snapshot, and the synchronizer itself, have no reset. The
matcher's count of cells won in the slot is the exception: it is also cleared
in reset, because its snapshot clear, folded into its adder by synthesis, left
it unknown in the four-state reset check (run xprop-trace). The count is loaded
in every cycle, with the clear ahead of the adder, because a hold branch let
synthesis fold the clear into the hold mux again (run xprop-won-load). Entry and exit
ranges, and what each port does around a reset, are given in section 8 of the
interface document.

8 Modes
=======

The block has two modes, whose names are those of the sign-off limits.

=========  ============  ===============  =======================================
Mode       Clock period  Case analysis    Purpose
=========  ============  ===============  =======================================
``func``   1.25 ns       ``scan_en`` = 0  Functional operation and scan capture
``shift``  10.0 ns       ``scan_en`` = 1  Scan shift at 100 MHz
=========  ============  ===============  =======================================

Every flop is a scan flop (SDFH), stitched into 16 chains by location between
``scan_in[c]`` and ``scan_out[c]``. No chain ends on the first stage of the
reset synchronizer. Setup is signed off at SS and hold at SS and FF in both
modes.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a 3:2 rectangle, wide east to west, with a starting utilization
of 48%, because the round loop is wire-bound. The core area is the synthesized
standard-cell area plus the macro area, divided by 0.48. The 16 macros take
8 x (16.72 x 42.0) + 8 x (8.36 x 42.0) = 8,427 um2. The outline is fixed at RTL
freeze from the synthesis at the chosen MC_WINDOW.

9.2 Regions
-----------

Data flows from west to east. The regions are placed as below.

================  =============================================================
Region            Placement
================  =============================================================
North SRAM row    IM 0 to 3 group-table and queue pairs, flush with the north
                  core edge, R0 and MY, pin edges facing a shared channel of
                  about 8 um
South SRAM row    IM 4 to 7 pairs, flush with the south core edge, placed alike
West band         Descriptor and grant port registers, enqueue units and head
                  windows, each IM beside its pair
Centre north      Matchers and covers of IM 0 to 3
Centre            Link arbiters grouped by CM, with their outstanding counts
Centre south      Matchers and covers of IM 4 to 7
East band         Select and copy-mask registers, credit input registers
South centre      AHB slave, scan ports, ``clk`` and ``rst_n``
================  =============================================================

Each macro pair is 16.72 + 8 + 8.36 = 33.1 um wide, so a row of four pairs
spans about 132 um. Channels between macros that carry no pins get soft
blockages. Signals use M1 to M7.

10 Power
========

Signals use M1 to M7, and M8 and M9 carry power. The grid has M1 and M2 rails,
M5 and M6 straps, and an M8 and M9 mesh over the whole block, with M7 used only
to join M6 to M8. Static IR drop is at most 3% on each rail, at the workload's
power plus 3.0 mW for each 256x64 macro and 2.0 mW for each 256x32 macro (an
estimate from abstract models).

11 Size
=======

11.1 MC_WINDOW
--------------

MC_WINDOW sets the number of heads, and twice as many window entries, in each
enqueue unit. It was set from the cell count of the first full-size synthesis
to the value of the accepted range (2 to 8) nearest the estimate of 50,000
cells. Every value of the range gives more than 50,000 cells, so MC_WINDOW is
2.

The planned size is therefore the synthesis at MC_WINDOW = 2, 125,000 cells
(125,211 at commit 5e5e57e). The first estimate of 50,000 cells, made before
the RTL existed, stands in section 11.2 as the plan that the units were sized
against.

=============  ===================  ======================================
MC_WINDOW      Cells                Synthesis
=============  ===================  ======================================
4              156,440              Flow synthesis (run synth-0627)
4              117,200              Flat Yosys with ABC, for comparison
2              125,368              Flow synthesis (run synth-0641)
2              92,876               Flat Yosys with ABC, for comparison
=============  ===================  ======================================

The flow's synthesis keeps every unit boundary and maps for speed, which gives
about a third more cells than a flat synthesis on the same RTL.

11.2 Size by unit
-----------------

The table compares the planned size of each unit with the flow synthesis at
MC_WINDOW = 2 (run synth-0641). The planned figures were estimates made before
the RTL existed.

==============================  ===========  ===========  =================
Unit                            Planned      Measured     Measured per copy
==============================  ===========  ===========  =================
Enqueue with head window (8)    16,000       33,346       4,168
Matcher with cover (8)          20,000       54,742       6,843
Link arbiter with count (64)    7,700        25,920       405
Schedule output                 3,000        3,216        3,216
Register slave and counters     3,000        4,154        4,154
SRAM wrappers (16)                           3,288        206
Slot control and synchronizer                300          300
Other                                        406
Total                           49,700       125,368
==============================  ===========  ===========  =================

The plan underestimated the registers that the slot pipeline needs. Each
matcher holds about 850 flops: the registered ends of the round-loop crossings
(availability, grants and offers, 192 bits), one grant and one pending match
per uplink, the results of the slot and the pointers. Each enqueue unit holds
its window entries with their 64-bit port bitmaps, its input buffer and its
counts. Each link arbiter holds its registered requests, grants and confirms
(24 bits) beside its owner, pointer and outstanding count. In all the block has
18,638 flops.

12 Verification
===============

12.1 Testbench
--------------

The self-checking testbench drives the ports only. Its reference model keeps
the queues, the group table with every version written, the limits, the
outstanding counts and the ring indices, and checks every slot's grants,
selects and copy masks against them. For every slot whose snapshot it knows
exactly, it also predicts the whole unicast schedule from the round-robin rules
and its own copy of the pointers. The runs are listed below.

================  ===============================================================
Run               Content
================  ===============================================================
``workload``      Uniform unicast at 90% per port, throughput and latency figures
``mcast_cover``   Partial and full covers, heads presented per slot, head supply
``offer``         Offer contention of review finding R1. Release 1.1 adds
                  OFFER_OFF writes one cycle before and at the snapshot edge,
                  read-back, a reset with the bit set, and the 90% uniform
                  unicast load with the bit at 1
``rewrite``       Group rewrites word by word in mid-traffic
``credits``       Exhaustion, returns at zero and at the limit, LIMIT changes.
                  Release 1.3 adds writes of ones to other registers and a
                  register check after each CREDIT_ERR word's clear
``reset_phases``  Reset at every phase of a slot with finite OM queues
``first_access``  Reset entry and exit edges, first access on every port
``order``         Per-port order of unicast and multicast cells
``starvation``    Pointer pattern of review case S4
``ring``          Ring liveness with a long-blocked head, live count at the limit
``framing``       Slot framing and register map, with OFFER_OFF set while
                  START is 0 (release 1.1)
``mixed``         Mixed random traffic, second seed
================  ===============================================================

From release 1.3, every run drives noise on ``ahb_hwdata`` outside the data
phase of a write (section 16.1).

12.2 Results
------------

The figures below are from ``signoff run --only lock,design,bench``,
``--only mutants`` and ``--only coverage`` on the RTL at MC_WINDOW = 2.

===================================  ============  =========
Figure                               Result        Target
===================================  ============  =========
Unicast carried at 90% load          100.1%        99.5%
Snapshot to last beat                21 cycles     22
Same, OFFER_OFF at 1 (release 1.1)   100.13%,      none
                                     21 cycles
Mutants caught, all                  30 of 30      85%
Mutants caught, control              19 of 20      70%
Line coverage                        100%          90%
Branch coverage                      98.3%         90%
===================================  ============  =========

The release 1.1 figures are from the patched copy (section 14), on which the
mutants and coverage were run again: 30 of 30 and 19 of 20 caught, 100% of
lines and 98.3% of branches. The draw of 50 mutants placed none in the new
logic, so the new checks were also seen failing by hand on three changes of
the copy: the bit ignored, the bit copied one cycle late and its reset lost.
With the bit at 0 the offer round scheduled 443 cells in the ``offer`` run and
2,094 in ``workload`` among the slots predicted exactly, and with the bit at 1
none, where the round would have made 2,257 offers.

Every run also checks each IM's live count against ``desc_ready`` (section 6.2
of the interface document), and ``mcast_cover`` checks the head supply at the
load of the access budget (its section 6.3). One control mutant survives. It
reloads the matcher's unicast results in every cycle instead of at the resolve
cycle, and those results are read only at the commit, two cycles later, with
unchanged inputs. Its grant and ``desc_ready`` traces in all twelve runs were
identical to those of the RTL, so no test at the ports can catch it. The
mutation check counts it as a survivor because its proof leaves out the slot
controller.

13 RTL freeze
=============

RTL freeze was declared at commit af2f783. The RTL, MC_WINDOW, the outline and
the pin order are fixed from that commit, and the flow takes the frozen core
as a setting. A later change to the RTL needs a reason from a report, a review
or a failing test, written in its commit. Three changes followed, each for the
four-state reset check. In the first (run xprop-netlist), the slot sequencer
and the AHB response registers reach a known state from unknown power-up
contents. In the second (commit b7861b6, run xprop-trace), the matcher's count
of cells won is also cleared in reset. In the third (commit f1c53b0, run
xprop-won-load), that count is loaded in every cycle, so that synthesis keeps
its clear apart from the hold mux. The frozen figures are given below.

==============================  ==========================================
Item                            Frozen value
==============================  ==========================================
MC_WINDOW                       2
Die                             280.80 x 190.08 um
Core                            272.16 x 181.44 um (3:2)
Synthesized cell area           15,350.2 um2 (124,624 cells), and
                                15,439.5 um2 (125,211) at 5e5e57e
Macro area                      8,426.9 um2 (16 macros)
Starting utilization            48.15%, and 48.33% at 5e5e57e
Pin order                       by edge and IM, as the floorplan stage
                                places them from the port list
==============================  ==========================================

14 Release 1.1: offer round switch
==================================

14.1 Function
-------------

Release 1.1 adds CTRL bit 1, OFFER_OFF (sections 9.2 and 9.5 of the
Gauley-SCH interface, new in release 1.1). While the bit is 1 no uplink counts as
blocked, so no link makes an offer and the schedule of the slot is that of the
three request-grant-accept rounds alone. Pointers, credits, outstanding counts
and residual fanouts then behave exactly as in a slot in which no link found a
blocked uplink. The register slave copies the bit into ``offer_off_slot`` at
each snapshot, and the copy holds for the whole slot, so that a write in
mid-slot never splits an offer round. The reset value is 0, and the throughput
and latency targets of section 12 apply with the bit at 0.

14.2 Where the change is made
-----------------------------

The offer is made in the 64 link arbiters and resolved in the 8 matchers.
The arbiters make it from one signal per CM and IM, ``cm_blocked``, formed in
the top level from their registered requests and grants of round 3, and the
matchers see only the offers that result. Gating that signal stops every
offer at its source, and the matchers then see no offer and need no change. The three places were compared as given below, counted in
cells of the release 1.0 netlist.

===============================  ===========  =========================================
Place of the gate                New gates    Reason
===============================  ===========  =========================================
``cm_blocked`` (8 CMs x 8 IMs)   64           One AND2 at each of the 64 driven nets
Offer phase in each arbiter      64 or more   The phase also selects the arbiter's
                                              own offer registers
Offer registers in the matchers  512          64 offer bits in each of 8 matchers
===============================  ===========  =========================================

The ``cm_blocked`` nets keep their names through synthesis, so each gate is
placed at the net's driver in the arbiters' band at the centre of the die,
and the 64 gates share one enable from the slot copy.

14.3 ECO size
-------------

The ECO is estimated below from the release 1.0 netlist before it is run.
These two figures are the release's goals ``cells_added`` and
``nets_rerouted``.

=========================================  =====  =====
Part                                       Cells  Nets
=========================================  =====  =====
CTRL.OFFER_OFF: scan flop, next state      5      11
(AO21, OR3, AND3 as START has), inverter
Slot copy: scan flop, NOR2, AO21, AND2     4      5
Gates on ``cm_blocked``                    64     128
Enable tree: one buffer for each CM        8      9
CTRL read-back: AND5 decode, AO21          2      7
Clock leaf, scan chain and scan enable     0      5
Repair allowance (hold, slew, setup)       17     25
Total                                      100    190
=========================================  =====  =====

A net counts as rerouted when a pin is added to it or taken from it. Each gate
on ``cm_blocked`` splits one net into two, and every existing net that the
new logic reads (the CTRL address decode, the write data, the reset and the
snapshot) gains a pin. The new flops join a scan chain next to the flop at
which they are inserted and hang on the nearest leaf of the clock tree.

14.4 ECO flow and sign-off
--------------------------

The ECO starts from release 1.0's routed database as ``make signoff`` leaves
it. It adds the cells by script, takes the fill cells out, places the new
cells with every cell of release 1.0 locked, repairs on extracted parasitics
with buffers on the new nets alone, and routes only the changed nets with all
other wiring held; the fill cells go back into every site that no new cell
took. Every net is first routed globally with its wires set aside, so that a
held net that a routing round releases has guides to be routed along (run
record eco-offer-off). The router's checker judges each round's nets against
the held wiring; a miss between them becomes a keep-out on the miss's layer
in the next round, which moves the routed net's wire, and the held net is
routed again only where a keep-out cannot serve (on M1, over a pin, or at a
gap that an earlier keep-out did not mend, and at the router's own
violations). Its sign-off configuration has the same
limits as release 1.0, a ``[frozen]`` section that holds placement, pins, pin
order and outline against the start database, and these goals.

===================  ===========  ====================================
Goal                 Bound        Derivation
===================  ===========  ====================================
``cells_added``      at most 100  Section 14.3
``nets_rerouted``    at most 190  Section 14.3
Setup slack at SS    at least     Release 1.0's +143.0 ps less 2% of
                     +118 ps      the period
===================  ===========  ====================================

15 Release 1.2: reset entry and prefetch read-ahead
===================================================

15.1 Function
-------------

Release 1.2 mends three faults of releases 1.0 and 1.1 and adds no function.

* A group-table high word whose transfer completes with OKAY at the edge at
  which the internal reset asserts is written to every table copy. The
  enqueue units load the macro's chip and write enables from
  ``gt_wr_valid`` in the first cycle of the reset as well, since the table
  keeps its contents through reset (section 9.4 of the Gauley-SCH
  interface).
* ``desc_ready`` is cleared at the edge at which the internal reset asserts,
  because it is also gated by the sequencer's next run state
  (``slot_run_next``), so that no descriptor is taken while the unit is in
  reset. The schedule output is reset from its region copy or that copy's
  next state, so that no discard grant is at the pins in the first cycle of
  the reset (Gauley-SCH interface, sections 8 and 11).
* The prefetch stage reads ring entries up to MC_WINDOW - 2 cells ahead of
  free window entries, into a fetch buffer of MC_WINDOW entries, and a
  prefetch lookup waits until a window entry will be free for its result
  while descriptor lookups use the group-table port. The cells behind the
  next heads are then read before the commit frees their entries, because
  after the commit too few cycles are left for MC_WINDOW reads beside the
  eight ring writes of the burst load (Gauley-SCH interface, section 6.3).
  At MC_WINDOW = 2 nothing is read ahead and the logic is unchanged.

Release 1.2 also times ``scan_en`` in the ``shift`` mode: its constraints no
longer hold the port by case analysis, so its path to the scan enables and
the clock gates' test enables is timed against the shift budget.

15.2 ECO size
-------------

The ECO is estimated below from the release 1.1 netlist before it is run.
These two figures are the release's goals ``cells_added`` and
``nets_rerouted``.

==========================================  =====  =====
Part                                        Cells  Nets
==========================================  =====  =====
Table enables: OR2 on ``gt_ce`` in 8 IMs,   8      32
``gt_we`` from ``gt_wr_valid`` (its AND2
removed)
``desc_ready``: AND2 with ``running_next``  16     32
and a buffer at its region copy, in 8 IMs
Schedule output reset: inverter, AND2       2      4
Delay cells at scan enables short of hold   2      4
in ``shift``
Held nets over the new cells                0      20
Repair allowance (hold, slew, setup)        8      22
Total                                       36     114
==========================================  =====  =====

With ``scan_en`` timed in ``shift``, ten scan enables on one net of IM 6,
next to its SRAMs on late clock leaves, are short of 5 ps of hold at FF on
release 1.0's database (estimated parasitics), which release 1.1 leaves
unchanged there. A delay cell on each such net serves its short pins.

15.3 ECO flow and sign-off
--------------------------

The ECO starts from release 1.1's routed database as ``make release-1.1``
leaves it and follows the flow of section 14.4 with release 1.1's routing
rounds. Its sign-off configuration has the same limits, a ``[frozen]``
section against release 1.1's database, and these goals.

===================  ===========  ====================================
Goal                 Bound        Derivation
===================  ===========  ====================================
``cells_added``      at most 36   Section 15.2
``nets_rerouted``    at most 114  Section 15.2
Setup slack at SS    at least     Release 1.1's +143.1 ps less 2% of
                     +118 ps      the period
===================  ===========  ====================================

16 Release 1.3: CREDIT_ERR checks of the bench
==============================================

16.1 Change
-----------

Release 1.3 changes only the testbench. Its RTL, netlists and layout are
those of release 1.2. The bench gains three checks of the CREDIT_ERR words
(Gauley-SCH interface, sections 7 and 9.2).

* In every run, ``ahb_hwdata`` carries noise in each cycle outside the data
  phase of a write, as AHB-Lite allows. The noise comes from a generator of
  its own, so the traffic of every run is unchanged. A register that takes
  the write data outside its own write's data phase is then seen to change.
* The ``credits`` run writes ones to ID, STATUS, OUTSTANDING and three
  unmapped words, two of them next to CREDIT_ERR, while links 13 and 45 hold
  a credit error, and then compares every register with the model.
* The ``credits`` run compares every register with the model after the
  clearing write of bit 13 to CREDIT_ERR[0] and before that to
  CREDIT_ERR[1], so link 45 must still be flagged after the first.

16.2 Sign-off
-------------

The sign-off configuration of release 1.3 has the same limits and judges
release 1.2's database, netlists and GDS. Since that layout is the ECO of
release 1.2 on release 1.1's routed database, its ``[frozen]`` section is
release 1.2's: it holds placement, pins, pin order and outline against
release 1.1's database, with the eight gates that the ECO removes as its only
exceptions, and its goals are release 1.2's ECO targets, which that
comparison measures.

===================  ===========  ====================================
Goal                 Bound        Derivation
===================  ===========  ====================================
``cells_added``      at most 36   Section 15.2
``nets_rerouted``    at most 114  Section 15.2
Setup slack at SS    at least     Release 1.2's +143.1 ps less 2% of
                     +118 ps      the period
===================  ===========  ====================================

A ``[[fault]]`` entry plants one fault in release 1.0's RTL before the copy
is made: each CREDIT_ERR word takes its clear in every cycle except the
cycle of its own clearing write, with the write data of the cycle before.
The bench must fail on it.
