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

![Routed layout, run signoff-first](runs/signoff-first.png)

The picture is the routed block of run signoff-first (RTL of commit 5e5e57e,
flow of the commit that added the run record signoff-first), drawn from its
GDS by flow/route_picture.py: M2 blue, M3 red, M4 green, M5 purple, M6
orange, M7 cyan, the M8 and M9 supply mesh grey. The white areas at the north and south edges are the SRAM
pairs. The placed picture by unit is runs/place-freeze.png.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run that made it. Runs are recorded in `runs/`, and
`runs/runs.csv` is their table. The layout figures are from the first whole
pass to GDS (runs clock-root, route-freeze and signoff-first) on the RTL of
commit 5e5e57e, the only RTL change after freeze, at MC_WINDOW = 2. The
testbench, mutation and coverage figures were measured on commit f91058b,
which added tests and changed no RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 800 MHz at SS, 5% OCV, 40 ps setup uncertainty | setup WNS +109.3 ps at SS, +392.6 ps at FF, TNS 0 (signoff, extracted) | signoff-first |
| Hold | met at SS and FF | **-1.9 ps at SS** on one endpoint (scan_in[14] to the first flop of chain 14), +4.1 ps at FF, +4.5 ps at TT | signoff-first |
| Port budgets | as the specification's table | signoff sdc and constrained pass in func and shift; port register skew 20.9 ps at SS | signoff-first |
| Throughput | 90% uniform unicast sustained | 100.1% of offered cells carried, backlog bounded | bench `workload` |
| Schedule latency | at most 22 cycles | 21 cycles | bench `workload` |
| Cells | about 50,000 (estimate) | 125,211 at MC_WINDOW = 2 after synthesis, 127,255 placed | place-freeze, signoff-first |
| SLVT share | at most 35% of cells | 18.0% of the routed cells | signoff-first |
| Outline | 3:2, 48% starting utilization | core 272.16 x 181.44 um, 48.33% | place-freeze |
| Layers | signals M1 to M7, power M8 and M9 | no signal wire above M7; signoff routing top layer M7 | signoff-first |
| Clock insertion | at most 350 ps, port registers 290 to 350 ps, skew at most 80 ps | 282.8 to 332.7 ps at all sinks, skew 49.9 ps; **port registers from 283.8 ps**, 6.2 ps early (extracted, SS) | signoff-first |
| Hold buffers | under 10% of cell area | 1.85% (325.5 of 17,619.1 um2, 3,190 cells) | signoff-first |
| Static IR drop | at most 3% per rail | 1.94% on VDD, 1.87% on VSS at 109.0 mW (workload at TT) | signoff-first |
| Routing | no violation | 0 router violations, and signoff's routing check finds no violation, open or short; DRC deck clean on the windows it ran | route-freeze, signoff-first |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 19 of 20 | signoff-first |
| Coverage | 90% of lines and branches | 100% lines, 98.3% branches | signoff-first |

## Closed and open

Closed: the specification, interface, integration notes and review table; the
reference model, the full RTL at full size and the testbench; MC_WINDOW set
from the cell count; constraints by mode; RTL freeze (specification, section
13); the flow from synthesis to GDS in committed stages that restart on a
change of their inputs' content; scan stitching (16 chains, shift simulation
on the final netlist passes); the clock tree; detailed routing with no router
violation; a whole `signoff run` in `func` and `shift` on the routed database
and GDS, recorded in `runs/signoff.csv`. In that run lock, size, design,
bench, coverage, mutants, gatesim, equiv, rtl, crossings, grid, placement,
macros, routing, lvs, drc, power, ir, corners, parasitics, clocks, sdc,
constrained, exceptions and goals pass (25 checks).

Open (each is a row of `signoff/pending` with its figure, or listed here):

* The block is not signed off. The whole run of signoff-first ended in
  SIGNOFF FAIL on three checks. Two are in `signoff/pending`: hold misses by
  1.9 ps at SS on `scan_in[14]`, which the scan stitching left without an
  input buffer (also the one port-buffer miss), and 8 pins are over the
  320 ps slew limit at SS on two repair buffers in the register slave. The
  third, structure, listed reserved and unused interface bits; they are now
  listed with reasons in the configuration, and `--only structure` passes.
* The ECO stage did not repair: its routing stopped twice on DRT-1231 at an
  untouched flop's scan-enable pin, so its repair is off by default
  (`ECO_REPAIR=1` runs it) and the routed database goes to sign-off as it is.
* The earliest port register is clocked at 283.8 ps at SS, 6.2 ps below the
  specification's 290 ps floor; every sink is within 350 ps and the skew is
  49.9 ps (own clock tree check, `signoff/pending`).
* The four-state reset check fails: `desc_ready` is unknown after reset in the
  netlist simulation. The cause is traced to simulation pessimism at the
  matcher's `won` register, with a one-line RTL fix that is not in this
  layout (run record xprop-trace, `signoff/pending`). Icarus does not compile
  the RTL itself.
* The cell count is 2.5 times the specification's estimate of 50,000 at the
  smallest MC_WINDOW; the specification, section 11, gives each unit and the
  cause. The locked planned size (100,000 cells) also differs from the
  specification's estimate and is listed in `signoff/pending`.
* One control mutant survives; it changes no output at the ports
  (specification, section 12.2).
* The set_load of the port constraints also reaches the supply ports, which
  made OpenSTA crash when the constraints were read a second time in one
  session; the clock tree stage works round it with two sessions.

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

Each stage keeps a sha256 of its inputs under `build/` and runs again only when
that changes. Detailed routing runs with 10 threads (`DRT_THREADS`) and needs
about 44 GB; the other stages use 8. In this pass the clock tree took 9
minutes, global routing 12, detailed routing 79, fill 3, the ECO's slack
measurement 5, the GDS under 1 and the sign-off command 48 (runs clock-root,
route-freeze and signoff-first). `make signoff` has not yet been run from a
clean checkout.

`.ci/run` installs what it needs and calls `make ci`. A run of `.ci/run` in a
fresh clone of commit 3449b73, with an empty HOME and no build folder, passed
in 40 minutes, most of it synthesis and timing-driven global placement.
