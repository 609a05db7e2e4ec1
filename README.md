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

![Routed layout, run signoff-release](runs/signoff-release.png)

The picture is the routed block of run signoff-release, drawn by
flow/route_picture.py: track use of M2 to M5, the clock tree, M6 and M7 over
the supply straps, and a window of the real geometry. The placement by unit is
runs/place-release.png and the global-routing congestion map
runs/route-release-congestion.png.

## Releases

| Release | Commit | Command | Verdict |
|---|---|---|---|
| 1.0 | f43375e (layout of run signoff-release: RTL f1c53b0, flow 078043c) | `make signoff` | **SIGNOFF PASS**, whole run and `--release` (run signoff-release); rebuilt byte for byte by `make signoff` in a clean clone (run rebuild-release) |
| 1.1 | 0000329 (ECO scripts 91499b1 on release 1.0's database; layout of run signoff-offer-off, section 6) | `make signoff`, then `make release-1.1` | **SIGNOFF PASS**, whole run with `--record` and `--release` run of `signoff/gauley_sch-offer_off.toml`, goals met: 89 cells added, 183 nets rerouted, +143.1 ps setup at SS (run signoff-offer-off, section 6) |
| 1.2 | 1bd92cc (ECO script 625fbd3 on release 1.1's database, layout of run eco-release-1-2, section 4.4; patch 3e25610; sign-off configuration e1e8179) | `make signoff`, `make release-1.1`, then `make release-1.2` | **SIGNOFF PASS**, `--release` run of `signoff/gauley_sch-release_1_2.toml` (run signoff-release-1-2, section 6), goals met: 31 cells added, 80 nets rerouted, +143.1 ps setup at SS; `make release-1.2` itself ends in an error on the burst run at MC_WINDOW 4 and 8 (listed miss) |
| 1.3 | 4a56528 (bench patch `eco/release_1_3.patch` on release 1.2's copy; RTL, netlists and layout of release 1.2; sign-off configuration b53c1d8) | `make signoff`, `make release-1.1`, `make release-1.2`, then `make release-1.3` | **SIGNOFF PASS**, whole run with `--record` by `make release-1.3` and `--release` run of `signoff/gauley_sch-release_1_3.toml` on release 1.2's rebuilt layout (run signoff-release-1-3), `[frozen]` against release 1.1's database with release 1.2's goals met: 31 cells added, 80 nets rerouted, +143.1 ps setup at SS; planted CREDIT_ERR fault caught; own checks pass |

## Release 1.0

Release 1.0 is the layout of run signoff-release: the RTL of commit f1c53b0
at MC_WINDOW = 2, rebuilt from synthesis in a clean clone with an empty build
folder, with the flow of commit 078043c. A whole `signoff run` in `func` and
`shift` on it ended in **SIGNOFF PASS** (29 checks passed, 5 with nothing to
judge), with the `[frozen]` section in and `signoff/pending` holding only the
router-memory target of the project's own. The release run
(`signoff run --release`) on the same layout also ended in **SIGNOFF PASS**
(30 checks). The figures below are from the sign-off run; `runs/signoff.csv`
holds all of them and runs/signoff-release.rst records both runs. The release
notes are doc/release.rst.

## Release 1.1

Release 1.1 adds CTRL bit 1, OFFER_OFF, which turns the link-offer round off
from the next slot's snapshot (Gauley-SCH interface, sections 5.4 and 9.5;
Gauley-SCH specification, section 14). It is built as an ECO on release 1.0's
routed database, by the specification's rules for a change after sign-off:
release 1.0's RTL, bench and scripts stay as they are, the RTL and bench
change is the patch `eco/offer_off.patch` that make applies to a copy under
`build/eco/src`, the ECO is the scripts `eco/offer_off.tcl` (logic, placement,
repair) and `eco/route.tcl` (routing rounds) on the database that
`make signoff` leaves, and its sign-off configuration is
`signoff/gauley_sch-offer_off.toml` with the same limits, a `[frozen]`
section and its own goals (at most 100 cells added and 190 nets rerouted,
setup slack at SS of at least +118 ps).

    make signoff        # release 1.0, as before
    make release-1.1    # ECO on release 1.0's database, GDS, picture, sign-off and own checks

![ECO cells of release 1.1, run eco-offer-off](runs/eco-offer-off.png)

Release 1.1 is the fifth ECO attempt (run record eco-offer-off, section 8):
89 cells added (84 of the change, 5 repair buffers), 179 nets with changed
pins and 4 held nets released over six routing rounds, in which 21
keep-outs moved the new wires away from release 1.0's held wiring; the
routing stage took 6,731 s at 14,632 MB (12 threads). Its whole sign-off
run in `func` and `shift`, with `--record`, ended in **SIGNOFF PASS** (29
checks passed, 5 with nothing to judge), the `--release` run in **SIGNOFF
PASS** (30 checks, record compared), and every own check passed on its
layout (run record signoff-offer-off, section 6). The four attempts before
it failed: two on nets without global routes, one in LVS (held wires over
the new scan flops) and on the goal of 190 rerouted nets (197), and one was
stopped when its released nets had passed that goal. The release notes are
doc/release.rst, section 7, and the integration notes' section 11 gives what
changed for the chip.

## Release 1.2

Release 1.2 mends faults of releases 1.0 and 1.1 and adds no function
(Gauley-SCH specification, section 15; release notes, section 8). It is an
ECO on release 1.1's routed database by the same rules as release 1.1: the
RTL, bench and constraint change is `eco/release_1_2.patch`, applied after
release 1.1's patch to a copy under `build/release-1.2/src`, the ECO script is
`eco/release_1_2.tcl` with release 1.1's routing rounds, the targets are in
`eco/release_1_2.mk`, and its sign-off configuration is
`signoff/gauley_sch-release_1_2.toml` with the same limits, a `[frozen]`
section against release 1.1's database and its own goals (at most 36 cells
added and 114 nets rerouted, setup slack at SS of at least +118 ps).

    make release-1.2    # after make signoff and make release-1.1

* A group-table high word whose transfer completes with OKAY at the edge at
  which the internal reset asserts is now written to every table copy.
* `desc_ready` now changes to low at the edge at which the internal reset
  asserts, so no descriptor is taken while the unit is in reset, and no
  discard grant is at the pins in the reset's first cycle.
* Prefetch reads run up to MC_WINDOW - 2 cells ahead of window room, so
  that the head window is refilled under the burst load at MC_WINDOW 4 and
  8. At MC_WINDOW = 2, the built size, nothing is read ahead, and the
  enqueue unit is proved equal to release 1.1's but for the mended
  registers, so this mend needs no layout change.
* `scan_en` is timed in `shift`, and the ECO adds delay cells where its scan
  enables are short of hold.

![ECO cells of release 1.2, run eco-release-1-2](runs/eco-release-1-2.png)

The layout is the ECO's third start on release 1.1's database, rebuilt byte
for byte (run record eco-release-1-2, section 4.4): 31 cells added (18 of
the change, 8 buffers at the region copies of the sequencer's run state, 5
delay cells on 25 scan enables) and 8 removed, routed in three rounds with
one held net released, 2,679 s at 20,087 MB (12 router threads). The whole
`--release` run of `signoff/gauley_sch-release_1_2.toml` on it, with the
patch of commit 3e25610, ended in **SIGNOFF PASS** (run record
signoff-release-1-2, section 6); scan shift, four-state reset, clock tree,
hold buffers, SLVT share and floorplan pass on the layout. The burst run
(`make r12-window`) passes at MC_WINDOW = 2 and fails at 4 and 8 on its
grant checks, because the matcher's three rounds leave some presented heads
without a grant there; its check of the heads presented, which failed
before the read-ahead, passes at every window (run record bench-release-1-2,
section 4). `make release-1.2` therefore ends in an error. The hand-off
views of release 1.2 are built by `make handoff HANDOFF_RELEASE=1.2` (run
record signoff-release-1-2, section 7). The release notes are
doc/release.rst, section 8.

## Release 1.3

Release 1.3 changes only the bench (Gauley-SCH specification, section 16;
release notes, section 9). Its RTL, netlists, layout and hand-off views are
release 1.2's. The bench change is `eco/release_1_3.patch`, applied after
release 1.1's and 1.2's patches to a copy under `build/release-1.3/src`, the
targets are in `eco/release_1_3.mk`, and the sign-off configuration
`signoff/gauley_sch-release_1_3.toml` judges release 1.2's database with the
same limits. Since that layout is release 1.2's ECO on release 1.1's routed
database, its `[frozen]` section and goals are release 1.2's: placement,
pins, pin order and outline held against release 1.1's database, with the
eight gates that the ECO removes as exceptions, at most 36 cells added, 114
nets rerouted and +118 ps setup slack at SS.

    make release-1.3    # after make release-1.2: sign-off of the copy on release 1.2's layout, own checks

* In every run of the bench, `ahb_hwdata` carries noise outside the data
  phase of a write.
* The `credits` run writes ones to registers other than CREDIT_ERR while
  two links are flagged, and compares every register with the model after
  the clear of each CREDIT_ERR word.

A CREDIT_ERR clear that is taken in every cycle except that of its own
write passed every run of release 1.2's bench and fails the `credits` run of
release 1.3's; each of the three checks fails on it alone (run record
bench-release-1-3). The sign-off configuration plants that fault as a
`[[fault]]` entry, and `make ci` runs its `faults` check on the copy.
Release 1.0's bench in `tb/` is kept as released and does not catch the
fault. Release 1.3 is **signed off**: the whole run with `--record` (by
`make release-1.3`, with its own checks) and the `--release` run ended in
SIGNOFF PASS on release 1.2's rebuilt database, netlists and GDS, with
`[frozen]` in (31 cells added, 8 removed, 80 nets rerouted) and setup +143.1
ps at SS (run record signoff-release-1-3). Its recorded power, 109.6 mW, is
0.4 mW over release 1.2's; the `workload` run that it comes from differs
only by the `ahb_hwdata` noise. The release notes are doc/release.rst,
section 9.

## Targets and results

The table gives each target of the specification against release 1.2's
sign-off (run signoff-release-1-2: the ECO of run eco-release-1-2, section
4.4, its sign-off runs and own checks on the same layout), with release
1.1's figure (run signoff-offer-off, section 6) and release 1.0's (run
signoff-release) where they differ. Runs are recorded in `runs/`, and
`runs/runs.csv` is their table.

| Target | Specification | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|
| Clock | 800 MHz at SS, 5% OCV, 40 ps setup uncertainty | setup WNS +143.1 ps at SS, +323.0 ps at TT, +385.5 ps at FF, TNS 0 (sign-off, extracted) | +143.1 / +323.2 / +385.9 ps | +143.0 / +324.3 / +385.3 ps |
| Hold | met at SS and FF | func +13.6 ps at SS, +10.5 ps at TT, +4.0 ps at FF; shift +2.7 ps at FF (`scan_en` to a scan enable of IM 7, now timed) | +14.5 / +10.5 / +3.8 ps | +13.6 / +11.6 / +4.4 ps |
| Port budgets | as the specification's table | sign-off sdc and constrained pass in func and shift, `scan_en` timed in shift; port register skew 39.1 ps at SS (limit 62.5) | 39.1 ps, `scan_en` not timed | 38.9 ps |
| Throughput | 90% uniform unicast sustained | 100.1% of offered cells carried with OFFER_OFF at 0 (100.13% at 1), backlog bounded | same | 100.1% |
| Schedule latency | at most 22 cycles | 21 cycles | same | 21 |
| Multicast head supply | MC_WINDOW heads under the burst load (interface 6.3) | met at MC_WINDOW 2, 4 and 8 by the HEADS check; grant checks fail at 4 and 8 (matcher) | missed at 4 and 8 | missed at 4 and 8 |
| Cells | 125,000 planned (first estimate 50,000) | 128,126 in the layout, release 1.1's 128,103 with 31 added and 8 removed; 124,401 in the patched copy's synthesis (the equivalence reference) | 128,103; 125,699 in its copy's synthesis | 125,297 after synthesis |
| ECO cells added | release 1.2: at most 36 (release 1.1: 100) | 31 | 89 | |
| ECO nets rerouted | release 1.2: at most 114 (release 1.1: 190) | 80 | 183 | |
| ECO setup slack at SS | at least +118 ps | +143.1 ps | +143.1 ps | |
| SLVT share | at most 35% of cells | 18.17% of the routed cells | 18.17% | 18.2% |
| Outline | 3:2, 48% starting utilization, die at most 53,375 um2 | core 272.16 x 181.44 um, 48.42%; die 280.80 x 190.08 um; placement, pins, pin order and outline unchanged from release 1.1 but the 8 removed gates (sign-off frozen) | same | same |
| Layers | signals M1 to M7, power M8 and M9 | no signal wire above M7 | same | same |
| Clock insertion | at most 350 ps, port registers 290 to 350 ps, skew at most 80 ps | all sinks 285.3 to 345.6 ps, port registers 301.6 to 345.6 ps (mean 328.7), skew 60.4 ps (extracted, SS) | 285.2 to 345.6 ps, 60.4 ps | 285.1 to 345.3 ps, 60.2 ps |
| Hold buffers | under 10% of cell area | 1.96% (348.6 of 17,762.3 um2, 3,416 cells) | 1.96% | 1.96% |
| Static IR drop | at most 3% per rail | 1.94% on VDD, 1.87% on VSS at 109.2 mW (workload at TT) | same | same |
| Routing | no violation | sign-off routing, DRC (on the windows it ran) and LVS pass; the ECO's last routing round had no router violation and no check miss | same | same |
| Mutants | 85% of 30, 70% of 20 in control logic | 30 of 30, 19 of 20 (patched copy) | same | same |
| Coverage | 90% of lines and branches | 100% of 823 lines, 98.3% of 301 branches (patched copy) | 100%, 98.3% | same |
| Four-state reset | no control output unknown after reset | no control output unknown in 300 cycles after reset on the ECO's final netlist | same | same |
| Router memory | about 36 GB at most | the ECO routes only the changed nets: 20,087 MB at 12 threads; the block's own detailed routing is release 1.0's, **39,131 MB** at 8 threads | 14,984 MB (ECO) | 39,131 MB |

## Closed and open

Release 1.0 is signed off: run signoff-release ended in SIGNOFF PASS. Of the
project's own checks, scan shift, four-state reset, clock tree, hold buffers,
SLVT share and floorplan all pass on its layout.

Release 1.1 is signed off: the recorded whole run and the release run of
`signoff/gauley_sch-offer_off.toml` on the layout of the fifth ECO attempt
ended in SIGNOFF PASS, with `[frozen]` in (placement, pins, pin order and
outline unchanged from release 1.0) and its three goals met; scan shift,
four-state reset, clock tree, hold buffers, SLVT share and floorplan pass on
its layout (run record signoff-offer-off, section 6; figures from the
layout of commit 91499b1's scripts, record rows in commit 0000329). Done and
committed for release 1.1:

* The change, its place and its estimate in the specification (section 14),
  the interface (sections 5.4, 9.2 and 9.5), and a review of the patch that
  found no fault in the RTL and four in the documents, now fixed
  (design review, section 5).
* The patch with the model and bench changes: all twelve runs pass on the
  patched copy; with OFFER_OFF at 1 the 90% uniform unicast load is carried
  at 100.13% in 21 cycles, and no cell is scheduled by an offer; mutants 30 of
  30 and 19 of 20, coverage 100% of lines and 98.3% of branches; none of the
  50 drawn mutants fell in the new logic, so the new checks were also seen
  failing on three hand changes (run record bench-offer-off).
* Release 1.0 rebuilt by one `make signoff` in a clean clone of commit
  f43375e with an empty build folder: every stage figure equals run
  signoff-release, and the routed database has release 1.0's sha256,
  bc629b39...bfde9de (run record rebuild-release). The ECO starts from that
  database. Release 1.0's whole sign-off run was not repeated on the
  rebuild; the identical database stands for it.
* The ECO (run record eco-offer-off): five attempts, all recorded. The
  fifth routes the changed nets in rounds with `eco/route.tcl`, in which a
  miss against held wiring becomes a keep-out that moves the new wire, so
  that only 4 held nets were routed again (28 in the third attempt).
* The sign-off of release 1.1 (run record signoff-offer-off, section 6) and
  its rows in runs/signoff.csv beside release 1.0's.
* The hand-off of release 1.1: `make handoff HANDOFF_RUN=signoff-offer-off`
  built the views from the ECO's database and every hand-off check passed;
  its reports, insertion-delay file and manifest are in `handoff/` at commit
  34e4764 (release 1.2's since), and the integration notes' section 11 gives
  what changed (port registers' clock arrivals moved by at most 0.3 ps).

Open for release 1.1:

* The record of one clean sequence, `make signoff` and then `make
  release-1.1`, with its sign-off runs: not run as one sequence. One `make
  eco-layout` in a clean clone of commit 03940dc with an empty build folder
  rebuilt release 1.0's and release 1.1's routed databases byte for byte in
  14,646 s (run record eco-release-1-2, section 1). Whole `--release` runs
  of both configurations on those databases failed only on files that the
  layout stages do not write (GDS, release 1.1's synthesis); once `make gds
  eco-synth eco-gds` had written them, the failed checks passed when run
  again with `--only` (run record rebuild-signoff).
* Weaknesses of the ECO's routing, listed in the release notes (section
  7.4): a keep-out stays after its held net is released; the layout of
  record needed the sixth and last round that the stage allows.

Release 1.2 is signed off: the `--release` run of
`signoff/gauley_sch-release_1_2.toml` on the layout of the ECO's third start,
with the patch of commit 3e25610, ended in SIGNOFF PASS, with `[frozen]` in
(placement, pins, pin order and outline unchanged from release 1.1 but the
eight gates that the ECO removes, listed with their reason) and its three
goals met; scan shift, four-state reset, clock tree, hold buffers, SLVT share
and floorplan pass on its layout (run record signoff-release-1-2). Done and
committed for release 1.2:

* The RTL mends, their tests and the constraint change as
  `eco/release_1_2.patch`, with the specification's section 15 and release
  notes section 8. The bench, mutants and coverage pass on the patched copy,
  the new reset checks fail on release 1.1's copy, and the burst run's HEADS
  check fails before the prefetch read-ahead and passes after it at
  MC_WINDOW 2, 4 and 8. At MC_WINDOW = 2 the enqueue unit is proved equal
  to release 1.1's but for the three mended registers (run record
  bench-release-1-2).
* The ECO on release 1.1's database, rebuilt byte for byte (run record
  eco-release-1-2): 31 cells added, 8 removed, three routing rounds;
  extracted after it, setup WNS +143.1 ps at SS and hold WNS +5.4 ps at FF,
  with no slew or capacitance miss. The second start's 11 slew misses on the
  run-state tree were mended by a buffer at each region copy.
* `scan_en` is timed in `shift` with its 4000 ps budget; 25 scan enables
  short of hold got 5 delay cells.
* The hand-off of release 1.2 (`make handoff HANDOFF_RELEASE=1.2`), with the
  copy's constraints, so that `scan_en` is timed in the shift reports (run
  record signoff-release-1-2, section 7).
* `make ci` runs release 1.2's function checks beside release 1.0's.

Open for release 1.2:

* The burst run (`make r12-window`) fails at MC_WINDOW = 4 and 8 on its grant
  checks: the matcher's three request-grant-accept rounds, with pointers
  that start equal, leave a presented head without a grant in some slots
  (HEADS 8 over MC_GRANTS at 4; at 8, 49 errors, each of the 40 printed an IM granted 7 of its 8 heads).
  The interface's section 6.3 states it; the matcher is not changed, and
  the block is built at MC_WINDOW = 2, where the run passes. `make
  release-1.2` ends in an error on this run.
* The hold slack of `shift` at FF is +2.7 ps, at a scan enable behind one of
  the ECO's delay cells (the ECO's estimate was +5.3 ps).
* The read-ahead's timing at MC_WINDOW above 2 and windows of 3, 5, 6 and 7
  were not checked.
* The record of one clean sequence, `make signoff`, `make release-1.1` and
  `make release-1.2`, with the sign-off runs of all three: not run as one
  sequence (see release 1.1).

Release 1.3 is signed off (run record signoff-release-1-3, configuration of
commit b53c1d8). Closed for release 1.3:

* The bench patch `eco/release_1_3.patch`, with the specification's section
  16 and release notes section 9: noise on `ahb_hwdata` outside write data
  phases, writes of ones to other registers and a register check after each
  CREDIT_ERR word's clear. On the copy, the bench, mutants and coverage pass,
  and the CREDIT_ERR fault of run record bench-release-1-3 fails the
  `credits` run, also as the configuration's `[[fault]]` entry.
* The whole sign-off run of `signoff/gauley_sch-release_1_3.toml` with
  `--record`, its `--release` run and the own checks of `make release-1.3`,
  on release 1.2's rebuilt database, netlists and GDS: SIGNOFF PASS (31
  passed in the `--release` run), `[frozen]` against release 1.1's database
  with release 1.2's exceptions, goals met (31 cells added, 80 nets
  rerouted, +143.1 ps setup at SS).

Open for release 1.3:

* Release 1.2's open items hold for release 1.3, whose RTL and layout are
  release 1.2's.
* Release 1.0's bench (`tb/`), and so `make ci`'s job for release 1.0, does
  not catch the CREDIT_ERR fault; it is kept as released.

Closed for release 1.0 since run signoff-closure:

* The ECO's routing is checked against the held wiring after each round by
  the router's checker, tile by tile, and held nets in a miss are routed
  again (run records eco-check and signoff-release). Sign-off routing is
  clean.
* The four-state reset check passes on the final netlist: the matcher's won
  count is loaded in every cycle, so that synthesis keeps its clear apart from
  the hold mux (run record xprop-won-load).
* The clock tree is legalized before it is adjusted, and the delay buffers of
  the gate tree that made the gated branches last are taken out; the latest
  sink fell from 360.4 to 345.3 ps at SS, extracted (run record tree-delay).
* A second ECO pass puts a delay cell at each endpoint whose extracted hold
  stays under 5 ps; it closed the -2.8 ps hold miss at FF on the scan input of
  chain 12.
* `make -n` no longer runs stages: sub-makes are called as plain make.

Open (a row of `signoff/pending`):

* Router memory: detailed routing peaks at 39,131 MB, over about 36 GB, after
  three attempts (run records route-memory and route-closure). The largest
  batch of the router's first pass holds its workers' results until it ends.

Not done as planned: the stages of the release layout ran from a clean
checkout under several `make` invocations as their commits landed, not in one
`make signoff`; the ECO's second pass ran by the recipe's commands on the
first pass's database, and its stage stamp was then set to the committed
inputs (run record signoff-release). The first sign-off run of the
first-pass database was stopped by the out-of-memory killer while a second
sign-off run ran beside it.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Units, slot pipeline, memories, clocking, reset, modes, floorplan, power, size, verification |
| doc/interface.rst | Ports, stream fields, matching rules, credits, reset ranges, registers |
| doc/design_review.rst | Review findings, fixes, the tests that cover them and their state |
| doc/integration.rst | Views, pins, budgets, clocks, power and start sequence for chip integration |
| doc/release.rst | Release notes: contents, known limitations and open items |
| runs/ | Run table (runs.csv) and run records |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` signs the block off. It also needs Verilator, Yosys with
read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
Icarus Verilog, Python 3, GNU time and, for the routing stages, jemalloc
(Debian package libjemalloc2).

## Build and test

    make ci         # lock, design, bench, mutants, coverage, flow through
                    # global placement with its checks, signoff --early
    make place      # synthesis, floorplan and placement
    make signoff    # rebuild to GDS, whole signoff run and own checks
    make handoff    # views, reports and their checks from the signed-off layout

Each stage keeps a sha256 of its inputs under `build/` and runs again only
when that changes, and prints its time and peak memory. Detailed routing runs
at 8 threads (`DRT_THREADS`) with jemalloc, the ECO's router at 6, the other
stages at 8. The stages of the release layout took: synthesis 269 s,
floorplan, scan swap and grid 17 s, global placement 795 s, placement 119 s,
scan stitching 14 s, clock tree 1,070 s, global routing 613 s, detailed
routing 4,143 s (39,131 MB), fill 130 s, ECO 2,237 s in its first pass
(12,673 MB) and 666 s in its second, GDS 22 s, picture 36 s, and the sign-off
command 2,980 s beside the release run (run signoff-release). `make handoff`
runs its timing, model and SDC sessions side by side (`HANDOFF_JOBS`); on the
release layout it took 22 minutes at 3 jobs. It builds the latest release's
views (`HANDOFF_RELEASE`, 1.2 by default); `handoff/` holds release 1.2's
reports, insertion-delay file and manifest, built in about 24 minutes at 3
jobs with every hand-off check passing (run record signoff-release-1-2).

`.ci/run` installs what it needs and calls `make ci`, which runs the
function checks (lock, design, bench, mutants, coverage) of release 1.0's
configuration and of the delivered release's (release 1.3,
`signoff/gauley_sch-release_1_3.toml` on its patched copy, with its planted
fault) beside the flow, and then the checks of the placed database side by
side, each job with its own log under build/ci. Release 1.1's and 1.2's
function checks are no longer in CI; `make eco-bench eco-mutants
eco-coverage` and `make r12-bench r12-mutants r12-coverage` run them, and
the burst run is `make r12-window`, outside CI. A run of `.ci/run` in a fresh clone of commit 14a1c3c,
with an empty HOME and no build folder, passed in 39 minutes (2,356 s) while
other runs shared the machine, where commit 961efbb took 50 minutes (3,010 s)
under a similar load (run record ci-time). Synthesis and global placement set
that time, and both are one thread's work: global placement of the release
database took 1,273 s at 8 threads and 1,347 s at 1 thread, with the same
placed database, and 883 s of it are the two `repair_design` calls of
timing-driven placement (runs gpl-profile and gpl-profile-1). The path of
`make ci` (synthesis, floorplan steps, global placement, early run) comes to
about 34 minutes with the stage times measured in this session, and to about
21 with those of run signoff-release. **About 20 minutes is not reached**:
it would take other settings of synthesis or placement, and the CI flow is
the flow of `make signoff`, which stays as it is so that `make signoff`
rebuilds release 1.0 and release 1.1's ECO starts from that database. A run
of `.ci/run` in a fresh clone of commit b963b0b, with an empty HOME and no
build folder, passed in 1,386 s while the layout stages of release 1.0 ran
beside it; its job for release 1.3's function checks took 1,040 s, in which
the planted CREDIT_ERR fault was caught by the `credits` run (`faults`, 218
s), and lock had nothing to compare there, as the lock is outside the
repository (run record bench-release-1-3, section 6). A run in a fresh
clone of commit 4424257, after the release 1.3 configuration's `[frozen]`
change, passed in 1,441 s, its delivered job in 1,085 s (run record
signoff-release-1-3, section 6).
