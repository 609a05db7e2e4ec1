First clock tree and route
==========================

The back-end stages (scan stitching, clock tree, routing, fill, ECO and GDS)
were run for the first time on 21 December on the placed block of the RTL
whose sources hash to sha256 6b59ac414f99 (MC_WINDOW = 2), the synthesis of
06:59 that run place-trial also placed. Every figure below is at SS (0.63 V,
100 C) unless FF is named, and comes from the placement estimate, global
routes or extraction as stated. The SRAM views are typical only, so every
path that touches a macro is an estimate.

1. Runs
-------

Four runs decided something. Each was started from the repository root, or
from a scratch copy of it under build/, as follows::

    make -f flow/backend.mk cts BACKEND_AFTER= PLACED_ODB=build/backend/3_place_in.odb BACKEND_THREADS=4
    make -f flow/backend.mk gds BACKEND_AFTER= PLACED_ODB=build/backend/3_place_in.odb BACKEND_THREADS=8

Each time 3_place_in.odb was a copy of build/flow/3_place.odb, so that a new
placement could not change the input during the run.

==============  =============================  ===========================================
Run             Placed input                   Outcome
==============  =============================  ===========================================
cts-first       3_place.odb of 07:22           tree met, hold left at -48.3 ps at FF
cts-leaf        same                           hold met within 10 ps at CTS
route-stalled   same, after cts-leaf           stopped in global routing after 12 min
route-first     3_place.odb of 07:55           no overflow, timing met on global routes,
                                               detailed routing not finished (section 5)
==============  =============================  ===========================================

2. Clock tree
-------------

Three trees were built on the placement of 07:22 and measured with placement
parasitics before any repair. The latencies are the mean of the early and
late arrival at each clock pin, as the port budgets take them.

==========================  ======  =======  ======  ===========
Tree (SS)                   min ps  mean ps  max ps  SRAM max ps
==========================  ======  =======  ======  ===========
BUFx12, clusters 24/40 um   307.6   342.2    361.2   361.2
BUFx12, clusters 30/60 um   307.6   342.8    367.6   367.6
BUFx16f, clusters 24/40 um  292.5   323.2    341.7   341.7
==========================  ======  =======  ======  ===========

The BUFx16f tree is the only one under the 350 ps cap, and is the one the
flow builds. Its port registers start at 311.1 ps, so no root delay was
added. Gated flops are 18 ps earlier on average than free ones (314.7
against 325.2 ps), and set the earliest arrival.

The first tree put each SRAM clock pin on the leaf net of its nearest flop.
The pin is 25 fF, as much as 50 flop clock pins, and the two SRAMs of IM1
shared one leaf. That leaf's flops arrived at 390 ps and the SRAMs at 414.7
ps, 70 ps over the cap::

    ['u_im[1].u_mcast_queue/u_macro/clk', '414.7', '75.3', '143.8', '0', 'fakeram7_256x32']
    ['u_im[1].u_enqueue/gt_we$_SDFF_PP0_/CLK', '390.1', '71.0', '171.2', '0', 'SDFHx1_ASAP7_75t_L']

Each SRAM now gets a leaf buffer of its own, a copy of the nearest leaf
buffer on the same parent net, and the 16 SRAM pins arrive at 323 to 342 ps
with the same tree.

3. Hold repair at CTS
---------------------

In cts-first, hold repair at a margin of 15 ps found 11,622 endpoints, ran
24 minutes, inserted 13,034 buffers and still stopped short::

    final |       0 |   13034 |            0 |    +3.7% | -45.611 | -26604.889 | u_im[7].u_mcast_queue/u_macro/wd_in[5]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The endpoints left at FF were 663 SRAM data inputs (worst -48.3 ps), 1,008
scan inputs (-29.7 ps), 55 flop data inputs and 38 SRAM address and enable
inputs. Two causes were found. The SRAM data inputs need 50 ps of hold, which
plain buffers did not reach. And the chains, stitched by location before the
tree existed, stepped between leaf nets at almost every flop, so the skew
between leaves fell on zero-logic shift paths (8,894 scan inputs under the
margin at FF).

Three changes followed in flow/cts.tcl. Each chain is reordered after the
tree to run through one leaf net at a time, which left 1,584 steps between
leaves in 18,624 shift paths. Hold repair may use the HB delay cells, which
the platform's dont-use pattern bars. The margin went from 15 to 10 ps,
because sign-off already carries 10 ps of hold uncertainty. The run
cts-leaf made the table below.

=================================  ===================  ================
Figure                             cts-first            cts-leaf
=================================  ===================  ================
Hold endpoints before repair       11,622               2,917
Hold buffers inserted              13,034               3,116
Hold-buffer area (share of cells)  950.2 um2 (5.3%)     318.0 um2 (1.8%)
Hold WNS / TNS at SS               -32.5 / -1125.6 ps   +14.9 / 0 ps
Hold WNS / TNS at FF               -48.3 / -23938.3 ps  -2.3 / -37.6 ps
Setup WNS at SS                    +170.8 ps            +174.7 ps
Run time of the stage              24 min               9 min
=================================  ===================  ================

The small hold miss at FF in cts-leaf comes from legalization after repair,
and routing repairs it again.

4. Global routing
-----------------

Run route-stalled routed the clock-tree database of cts-leaf. Its placement
of 07:22 predates the tree that flow/place.tcl now builds for scan_en, and
the net still had 18,707 pins::

    [WARNING GRT-0281] Net scan_en has a large fanout of 18707 terminals.
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 3/100

It made no progress for 12 minutes in the third extra iteration and was
stopped. Run route-first started again from the placement of 07:55, in which
scan_en is buffered, and repeated scan stitching (23 s) and the clock tree
(550 s). Its tree and hold figures at CTS were within 4 ps of cts-leaf
(flops 292.4 to 343.1 ps, SRAMs 320.4 to 341.8 ps, 3,174 hold buffers,
setup +174.9 ps).

Global routing of route-first ended with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              759896        366825           48.27%             0 /  0 /  0
    M3             1554021        516432           33.23%             0 /  0 /  0
    M4             1196998        458201           38.28%             0 /  0 /  0
    M5             1241092        142018           11.44%             0 /  0 /  0
    M6              872887        257522           29.50%             0 /  0 /  0
    M7              929523          8320            0.90%             0 /  0 /  0
    Total          6554417       1749318           26.69%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1256550 um

On global-route parasitics, before repair, setup WNS was +134.6 ps at SS and
hold WNS -7.8 ps at FF (732 endpoints).

5. Where the run stopped
------------------------

After global routing, repair_design changed nothing and setup repair found no
violation. Hold repair on global-route parasitics then found 732 endpoints
and printed no further line for 13 minutes, until the whole stage ended
828 s after it started::

    Terminated
    route: FAILED after 828 s, see build/backend/logs/route.log

The signal came from outside the flow: the run was stopped by mistake, when
the log then on disk, still that of route-stalled, was read as this run's. The
stage was started again at 09:13 with the same inputs and repeated every
figure above. This time hold repair ended after 8 minutes::

    final |       2 |     822 |            0 |    +0.3% |  10.032 |   0.000 | u_im[2].u_enqueue/beat_bitmap[13]$_SDFF_PP0_/D
    [INFO RSZ-0032] Inserted 822 hold buffers.

The table gives slack on global-route parasitics before and after repair
(build/backend/reports/global_route.txt). check_antennas found no violation,
since the technology LEF has no antenna rules.

===============  =============  ============
Global routes    before repair  after repair
===============  =============  ============
Setup WNS at SS  +134.6 ps      +76.7 ps
Setup TNS at SS  0              0
Hold WNS at SS   not recorded   +26.8 ps
Hold WNS at FF   -7.8 ps        +9.2 ps
Setup WNS at FF  not recorded   +370.5 ps
===============  =============  ============

Setup lost 58 ps at SS across this repair. The worst path after it runs from
the slot counter u_slot_ctrl/g_region[0].region_cycle[1] to
u_im[0].u_enqueue/beat_bitmap[39] and carries two HB4xp67 hold cells (81.8
and 78.4 ps). On global-route parasitics its launch clock arrives at 362.7 ps
and its capture clock, behind a clock gate, at 312.2 ps, so the latest flop
is now above the 350 ps cap::

     362.66  362.66   clock network delay (propagated)
     312.19 1562.19   clock network delay (propagated)
      76.75   slack (MET)

The tree was sized on placement estimates with the clock wires at the M5
resistance, and the router's layers give more. The clock check on extracted
wires will say by how much.

Detailed routing of that run was lost when the session that ran it ended.
The route stage was then run again in the project's own build folder from
the same clock-tree database (identical sha256), with 14 threads
(``make -f flow/backend.mk gds BACKEND_AFTER= BACKEND_THREADS=14``). Global
routing and repair repeated every figure above. The first detailed-routing
pass took 19.5 minutes, peaked at 45.8 GB of memory, and left 41,212
violations, most of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4
    CutSpcTbl            0      0      0      0      0    338      0    134
    EOL                  0      0   2228      0    347      0    169      0
    Metal Spacing      433      0    915      0   2025      0    500      0
    Recheck             34      0   7375      0   4517      0    990      0
    Short                0      2   2796    118    631     22    557     22
    eolKeepOut           0      0  14223      0   1157      0    818      0

The second pass ran at about a quarter of the first one's speed, so the stage
could not end before this pass of work had to land, and it was stopped at
10:35 in that pass. M2 carries 48% of its derated capacity in global routing
(above), against 38% or less on every other layer, and the cells are packed
at 51% around the round loop. The next route should lower M2's share in
global routing (a larger adjustment on M2 and room on M5 and M7, which are
barely used), pad the cells of the densest units, and run with 8 threads,
whose memory fits the machine. Fill, the ECO, the GDS and the checks on them
have no figures yet, and no layout picture of the routed block exists.

Hold repair at this stage is slow for its size: 732 endpoints with a worst
slack of -7.8 ps took 8 minutes, against about 5 minutes for 2,917 endpoints
at CTS.

6. Checks on the way
--------------------

The scan shift check (scripts/check_scan_shift.py) was run on netlists
written from two databases. On 3_stitch.odb (chains by location) and on
4_cts.odb of route-first (chains by leaf, with hold buffers in them) all 16
chains of 1,165 flops shifted the pattern with no mismatch, inverted, and
mismatched at one flop more and one less. The hold-buffer and SLVT checks on
4_cts.odb of route-first gave 1.85% of cell area (limit under 10%) and
16.28% of cells (limit 35%).

7. Not checked
--------------

Nothing after global routing had ended, so the router's DRC count,
extracted timing at SS and FF, the insertion and skew on extracted wires
(scripts/check_clock_tree.tcl), the GDS and signoff itself are open. The
latencies of section 2 are placement estimates, whose margins (port registers from
311 ps, latest sink 342 ps) were chosen to absorb the change to extracted
wires, and section 5 shows one flop at 362.7 ps on global routes already.
The ECO stage has run only on the scratch block of the
run record backend-checks, where it repaired, routed again and wrote its database.
The four-state check of the RTL does not run, because Icarus 13 does not
compile gsch_enqueue.sv and gsch_sched_out.sv.
