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

![Placed layout, run place-trial](runs/place-trial.png)

The picture is the placed block of run place-trial: SRAM pairs grey, enqueue
units blue, matchers red, link arbiters green, register slave orange and
schedule output purple.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that made it. Runs are recorded in `runs/`. RTL figures
come from the RTL of commit af2f783 (MC_WINDOW = 2), which is the frozen RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 800 MHz at SS, 5% OCV, 40 ps setup uncertainty | placed WNS +217.5 ps, TNS 0 (ideal clock) | place-trial |
| Hold | met at SS and FF | not yet measured after routing | |
| Port budgets | as the specification's table | constraints pass `signoff --early` | early run on place-trial |
| Throughput | 90% uniform unicast sustained | 100.1% of offered cells carried, backlog bounded | bench `workload` |
| Schedule latency | at most 22 cycles | 21 cycles | bench `workload` |
| Cells | about 50,000 (estimate) | 124,624 at MC_WINDOW = 2 | synthesis of place-trial |
| SLVT share | at most 35% of cells | 22.0% after synthesis | place-trial |
| Outline | 3:2, 48% starting utilization | core 272.16 x 181.44 um, 48.15% | place-trial |
| Layers | signals M1 to M7, power M8 and M9 | set in the flow, held by the floorplan check | place-trial |
| Clock insertion | at most 350 ps, port registers 290 to 350 ps, skew at most 80 ps | not yet measured after routing | |
| Hold buffers | under 10% of cell area | not yet measured after routing | |
| Static IR drop | at most 3% per rail | not yet measured | |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 19 of 20 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 100% lines, 98.3% branches | `signoff --only coverage` |

## Closed and open

Closed: the specification, interface and review table; the reference model,
the full RTL at full size and the testbench, with lock, design, bench,
coverage and mutants passing in `signoff`; MC_WINDOW set from the cell count;
constraints by mode; the flow through placement with placed timing met at SS;
the CI checks of the floorplan and constraints.

Open:

* The block is not signed off. No whole `signoff run` has passed.
* The cell count is 2.5 times the specification's estimate of 50,000 at the
  smallest MC_WINDOW; the specification, section 11, gives each unit and the
  cause. The locked planned size (100,000 cells) also differs from the
  specification's estimate and is listed in `signoff/pending`.
* Two mutants survive because no prefetch rate and no lag of `desc_ready`
  behind the live count are specified (specification, section 12.2).
* The four-state reset simulation does not run on the RTL, which Icarus does
  not compile.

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

`.ci/run` installs what it needs and calls `make ci`. It takes about 40
minutes, most of it synthesis and timing-driven global placement.
