Placement trial
===============

The first placement of the full RTL was run through the flow's own stages
after ORFS synthesis, to read placed timing at the slow corner and to check
the floorplan. Every figure below comes from run place-trial unless another
run is named. That run placed the RTL whose concatenated sources (``rtl/*.sv``)
hash to sha256 6b59ac414f99, at MC_WINDOW = 2, synthesized at 06:59 and
placed at 07:55 on 2026-12-21. That is the RTL of commit af2f783, which
is unchanged at the commit that added this record.

1. Commands
-----------

The stages were run from the repository root as follows::

    make -f flow/flow.mk place-timing place-picture
    make -f flow/flow.mk flow-ci
    make -f flow/flow.mk check-floorplan

Each stage ran only where the sha256 of its inputs had changed. NUM_CORES was
8 for every run.

2. Synthesis
------------

The RTL changed four times while the flow was brought up, and each change
reran synthesis. The cell counts of the three complete runs are given below,
and build/flow/reports/synth_cells_by_unit.txt has the latest by unit (also
in synth-cells.txt beside this record).

=============  =========  =======  ==========  ======
Synthesis run  MC_WINDOW  Cells    Area (um2)  Flops
=============  =========  =======  ==========  ======
RTL of 06:17   4          161,807  20,038.6    23,030
RTL of 06:27   4          156,440  19,726.5    23,038
place-trial    2          124,624  15,350.2    18,640
=============  =========  =======  ==========  ======

At place-trial the matcher with its cover is 6,838 cells a copy and the
enqueue unit 4,109, against 2,500 and 2,000 planned (Gauley-SCH
specification, section 11.2). Each link arbiter is 400 cells against 120. The total is 2.5 times the estimate of 50,000 cells.
SLVT cells are 22.0% of the total, under the limit of 35%.

3. Floorplan and placement
--------------------------

The outline was computed from the synthesized area. The figures of the trial
are listed below.

==============================  ======================================
Figure                          place-trial
==============================  ======================================
Core                            272.160 x 181.440 um (1.500)
Die                             280.800 x 190.080 um
Starting utilization            48.15% (cells and SRAMs over the core)
Scan flops after the swap       18,640 SDFH, none left unswapped
Scan-input ties                 583 (32 flops each)
Global placement overflow       0.0985, 21 congested tiles (0.01%)
Standard cells after placement  129,358 (16,938.9 um2)
Utilization after placement     51.4%
Setup WNS / TNS                 +217.5 ps / 0 ps
Hold WNS (ideal clocks)         +14.5 ps
Max slew violations             481, all on scan-input tie nets
==============================  ======================================

The 20 worst setup endpoints of clk are listed in place-trial-timing.txt.
Nineteen run from a matcher to a link arbiter and one from an enqueue unit to
desc_ready. The worst runs from u_im[4].u_matcher/elig[0][5] through the
cover and the accept logic of the matcher, 15 cells deep, and then about
175 um east to held_req of u_cm[3].u_link[4].u_arbiter. The round loop in
the other direction has 445.8 ps of slack, and the link_avail broadcast
418.5 ps.

The picture (place-trial.png) shows why that crossing is long. Enqueue units
are blue, matchers red, link arbiters green, the AHB slave orange, the
schedule output purple and SRAMs grey. The placer put each matcher beside its
own enqueue unit and SRAM pair, in IM order from west to east, so the
matchers of IM0 and IM4 sit near the west edge and the arbiters near the
east. The centre north and centre south regions of the Gauley-SCH
specification, section 9.2, are not formed. Timing meets with this spread, so
no region was imposed.

4. Faults met and their fixes
-----------------------------

Three faults were found while the trial was brought up. Each is listed with
its fix.

* The CI checks failed on the first global placement with 8,718 supply pins
  without a net, on buffers that the timing-driven placement keeps
  (``u_ahb_regs/place9597/VDD has no supply net``). global_connect now follows
  global placement and setup repair.
* check_power_grid reported PSM-0069 on the global placement, because cells
  are not on their rows before legalization. The CI checks now use
  -floorplanning there, and the supply nets of all cells are checked pin by
  pin.
* scan_en is a constant under case analysis, so repair left its load of
  every flop and clock gate unbuffered (slew 111 ns). With scan_en freed for the whole place stage,
  setup repair worked on the scan_en paths, which cannot meet one cycle.
  scan_en is now freed for repair_design only.

The effect of the scan_en handling on the place stage is given below, on the
same global placement.

=====================================  ===========  ==============  ===========
scan_en in the place stage             WNS (ps)     TNS (ps)        Endpoints
                                                                    violating
=====================================  ===========  ==============  ===========
dont_touch, case analysis kept         +217.5       0               0
free for all repair                    -50.0        -118,445.7      16,175
free for repair_design only            +217.5       0               0
=====================================  ===========  ==============  ===========

The last row is place-trial. Its scan_en tree has 671 buffers and no slew
violation. The free run also cloned 384 cells and added 183 buffers for
paths that are constant in the functional mode.

A timing-driven global placement of the RTL of 06:17 was stopped after six
minutes in its first virtual repair, which was taken for a hang. The trial
showed that this step takes about eight minutes at this size, so the stop was
premature. Global placement takes 16 minutes, most of it in its two virtual repairs.

5. Checks
---------

flow-ci passed on build/flow/3_1_gpl.odb (constraints read without warning,
check_setup clean, 16 SRAMs legal, every supply pin on a net, both grids
connected). check_floorplan passed on build/flow/3_place.odb with all 51
checks. ``signoff run --early`` on build/flow/3_1_gpl.odb passed lock,
placement (taps), exceptions, constrained and sdc in both modes, with a
configuration of the flow's own under build/flow that names func.sdc and
shift.sdc. It reported::

    PASS  constrained  19 of 19 items passed, 129 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  sdc          22 of 22 items passed, 130 s
    figures: timed_endpoints=39624 exceptions=6 excepted_endpoints=4 max_delays_ns=1.25

6. Not checked
--------------

* Timing is from placement parasitics with ideal clocks. No clock tree,
  global route or extraction was run, so the hold figure and the round-loop
  slack will change.
* The SRAM Liberty views are typical only, so the SRAM paths are estimates.
* Scan chains are not stitched. The scan inputs are tied low in groups of 32,
  which gives the 481 slew violations, and the shift mode was not timed.
* The PDN was not checked for DRC or IR drop, and the PDN-0110 warnings (no
  via between M4 and M5 at x = 31.75 um on the IM0 and IM4 group tables,
  where an M5 strap meets the edge of the SRAM's supply bar) were not
  pursued.
