# Gauley-SCH

Gauley-SCH is the multicast cell scheduler of a 64-port fabric element. The
element switches its ports through a three-stage Clos of 8x8 crossbars (8
input, 8 middle and 8 output modules, no speedup). In every 16-cycle slot of
the 800 MHz fabric clock the scheduler turns a snapshot of its unicast counts
and multicast heads into a schedule of up to 64 cells, with three
request-grant-accept rounds, one link-offer round and per-link output credits.
It is one flat ASAP7 block, `gauley_sch`, with 16 SRAM macros, taken from
SystemVerilog to GDS with OpenROAD-flow-scripts synthesis and the project's own
Tcl stages.

![Placed layout, run place-freeze](runs/place-freeze.png)

The picture is the placed block of run place-freeze (commit 5e5e57e): SRAM pairs grey, enqueue
units blue, matchers red, link arbiters green, register slave orange and
schedule output purple.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that made it. Runs are recorded in `runs/`, and
`runs/runs.csv` is their table. Runs place-trial, cts-leaf and route-first
were made on the RTL of commit af2f783 (MC_WINDOW = 2). The testbench,
mutation and coverage figures were measured again on commit 5e5e57e, the
only RTL change after freeze, with the same results, and that RTL was placed
again in run place-freeze.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 800 MHz at SS, 5% OCV, 40 ps setup uncertainty | WNS +215.7 ps placed (ideal clock); +174.9 ps after the tree and +76.7 ps on global routes for af2f783; TNS 0 | place-freeze, route-first |
| Hold | met at SS and FF | +26.8 ps at SS, +9.2 ps at FF on global routes | route-first |
| Port budgets | as the specification's table | constraints pass `signoff --early` | early run on place-trial |
| Throughput | 90% uniform unicast sustained | 100.1% of offered cells carried, backlog bounded | bench `workload` |
| Schedule latency | at most 22 cycles | 21 cycles | bench `workload` |
| Cells | about 50,000 (estimate) | 125,211 at MC_WINDOW = 2 | synthesis of place-freeze |
| SLVT share | at most 35% of cells | 23.9% after synthesis; 16.3% after the tree for af2f783 | place-freeze, route-first |
| Outline | 3:2, 48% starting utilization | core 272.16 x 181.44 um, 48.33% | place-freeze |
| Layers | signals M1 to M7, power M8 and M9 | set in the flow, held by the floorplan check | place-trial |
| Clock insertion | at most 350 ps, port registers 290 to 350 ps, skew at most 80 ps | 292.4 to 343.1 ps at flops, 320.4 to 341.8 ps at SRAMs, skew 50.7 ps (placement estimate); one flop at 362.7 ps on global routes | cts-leaf, route-first |
| Hold buffers | under 10% of cell area | 1.85% after the tree | route-first |
| Static IR drop | at most 3% per rail | not measured | |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 19 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 100% lines, 98.3% branches | `signoff --only coverage` |

## Closed and open

Closed: the specification, interface, integration notes and review table; the
reference model, the full RTL at full size and the testbench, with lock,
design, bench, coverage and mutants passing in `signoff`; MC_WINDOW set from
the cell count; constraints by mode; the flow through placement with placed
timing met at SS; scan stitching, the clock tree and global routing with
timing met at SS and FF; the CI checks of the floorplan and constraints; RTL
freeze (specification, section 13).

Open:

* The block is not signed off, and no whole `signoff run` has been made.
  Detailed routing was stopped in its second pass with 41,212 violations, most
  of them on M2 (run record route-first), so there is no routed database, GDS
  or extracted timing yet.
* The four-state reset check fails: `desc_ready` is still unknown after reset
  in the netlist simulation (run record xprop-netlist, `signoff/pending`).
* The cell count is 2.5 times the specification's estimate of 50,000 at the
  smallest MC_WINDOW; the specification, section 11, gives each unit and the
  cause. The locked planned size (100,000 cells) also differs from the
  specification's estimate and is listed in `signoff/pending`.
* Two mutants survive because no prefetch rate and no lag of `desc_ready`
  behind the live count are specified (specification, section 12.2).
* Icarus does not compile the RTL, so the four-state check runs on the
  synthesized netlist.
* One flop's clock arrives at 362.7 ps on global routes, over the 350 ps cap.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Units, slot pipeline, memories, clocking, reset, modes, floorplan, power, size, verification |
| doc/interface.rst | Ports, stream fields, matching rules, credits, reset ranges, registers |
| doc/design_review.rst | Review findings, fixes and the tests that cover them |
| doc/integration.rst | Views, pins, budgets and start sequence for chip integration |
| runs/ | Run table (runs.csv) and run records |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` signs the block off. It also needs Verilator, Yosys with
read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
Icarus Verilog and Python 3.

## Build and test

    make ci         # lock, design, bench, mutants, coverage, flow through
                    # global placement with its checks, signoff --early
    make place      # synthesis, floorplan and placement
    make signoff    # rebuild to GDS, whole signoff run and own checks

`.ci/run` installs what it needs and calls `make ci`. A run of `.ci/run` in a
fresh clone of commit a908fd0, with an empty HOME and no build folder, passed
in 36 minutes, most of it synthesis and timing-driven global placement.
