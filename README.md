# Gauley-SCH

Gauley-SCH is the multicast cell scheduler of a 64-port fabric element. It
schedules the element's three-stage Clos of 8x8 crossbars (8 input, 8 middle
and 8 output modules, no speedup): in every 16-cycle slot of the 800 MHz
fabric clock it turns a snapshot of unicast counts and multicast heads into a
schedule of up to 64 cells, with three request-grant-accept rounds, one
link-offer round and per-link output credits. It is one flat ASAP7 block,
`gauley_sch`, of about 50,000 standard cells and 16 SRAM macros, taken from
SystemVerilog to GDS with OpenROAD-flow-scripts synthesis and the project's
own Tcl stages.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | Units, slot pipeline, memories, clocking, reset, modes, floorplan, power |
| doc/interface.rst | Ports, stream fields, matching rules, credits, reset ranges, registers |
| doc/design_review.rst | Review findings, fixes and the tests that cover them |
| runs/ | Run table and run records |

## Status

Work in progress: see the targets table below.

## Tools

The project needs the installed `signoff` command (the sign-off), Verilator,
Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
KLayout and Icarus Verilog. Only `SIGNOFF PASS` from `signoff` is sign-off.

## Test

    make ci

`.ci/run` installs what it needs and calls this command.
