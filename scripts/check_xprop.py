#!/usr/bin/env python3
# ============================================================================
# check_xprop.py : four-state reset check of the control outputs
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--work", default="build/backend/xprop")
parser.add_argument("--reset-cycles", type=int, default=40)
parser.add_argument("--cycles", type=int, default=300)
parser.add_argument("--netlist", help="gate-level netlist to simulate in place of the RTL")
args = parser.parse_args()

CONTROLS = ["desc_ready", "grant_valid", "grant_first", "xsel_first", "cmask_first", "ahb_hreadyout", "ahb_hresp"]

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
design = json.loads(Path("design.json").read_text())

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------
# Icarus cannot parse the edge-sensitive paths in the SRAM models' specify
# blocks, which hold only zero delays, so they are cut from the copies.
subprocess.run(["scripts/model_copies.sh", str(work)], check=True)
memories = work / "fakeram.v"
memories.write_text(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", memories.read_text(), flags=re.S | re.M))

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# Every input is driven to a known value. After reset, unicast descriptors
# (bit 15 low) arrive on all eight streams for one slot, so that the
# enqueue and matching paths run as well as the idle ones.
top = Path("rtl") / f"{design['top']}.sv"
ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", top.read_text(), re.M)
names = [name for _, _, name in ports]
missing = [name for name in CONTROLS + ["clk", "rst_n", "desc_valid", "ahb_hready"] if name not in names]
if missing:
    sys.exit(f"xprop: {top} has no port {', '.join(missing)}")

declarations = "\n".join(f"  logic {width or ''} {name};" for _, width, name in ports)
driven = "\n".join(f"    {name} = '0;" for direction, _, name in ports if direction == "input" and name != "clk")
checks = "\n".join(f"      if ($isunknown({name})) unknown[{index}] = unknown[{index}] + 1;" for index, name in enumerate(CONTROLS))
report = "\n".join(f'    $display("XPROP {name} %0d", unknown[{index}]);' for index, name in enumerate(CONTROLS))

(work / "xprop_tb.sv").write_text(f"""`timescale 1ns/1ps
module xprop_tb;
{declarations}
  integer unknown [0:{len(CONTROLS) - 1}];
  integer cycle;

  {design['top']} dut (.*);

  initial clk = 1'b0;
  always #0.625 clk = ~clk;

  initial begin
{driven}
    ahb_hready = 1'b1;
    for (cycle = 0; cycle < {len(CONTROLS)}; cycle = cycle + 1) unknown[cycle] = 0;
    repeat ({args.reset_cycles}) @(negedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < {args.cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      desc_valid = (cycle >= 32 && cycle < 48) ? '1 : '0;
{checks}
    end
{report}
    $finish;
  end
endmodule
""")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
binary = work / "xprop.vvp"
sources = design["files"] + [str(work / "fakeram.v"), str(work / "cells.v")]
subject = "the RTL"

# A netlist runs on the kit's cell models, renamed for each threshold flavour
if args.netlist:
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not models:
        sys.exit(f"xprop: no cell models in {kit}")
    text = "\n".join(model.read_text() for model in models)
    # The flop models clock through the delayed signals of their timing checks,
    # which Icarus leaves undriven, so the checks are cut and the pins used directly.
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    def drive_delayed(match):
        body = match.group(0)
        pins = sorted(set(re.findall(r"\bdelayed_(\w+)", body)))
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins)
        return body.replace("endmodule", assigns + "endmodule")
    text = re.sub(r"^module\b.*?^endmodule\b", drive_delayed, text, flags=re.S | re.M)
    for flavour in ("L", "SL"):
        (work / f"cells_{flavour}.v").write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    sources = [args.netlist, str(work / "fakeram.v"), str(work / "cells_L.v"), str(work / "cells_SL.v")]
    subject = f"the netlist {args.netlist}"
compile = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "xprop_tb", str(work / "xprop_tb.sv"), *sources],
                         capture_output=True, text=True)
(work / "compile.log").write_text(compile.stdout + compile.stderr)
if compile.returncode:
    errors = sorted({line.split(": ")[0] for line in compile.stderr.splitlines() if ": error:" in line})
    print(f"xprop: Icarus could not compile {subject}, errors at {', '.join(errors[:12])}")
    sys.exit(f"xprop: FAIL, {subject} does not compile in Icarus, see {work}/compile.log")
run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
(work / "xprop.log").write_text(run.stdout + run.stderr)
if run.returncode:
    sys.exit(f"xprop: simulation failed, see {work}/xprop.log")

counts = dict((name, int(count)) for name, count in re.findall(r"^XPROP (\w+) (\d+)$", run.stdout, re.M))
if sorted(counts) != sorted(CONTROLS):
    sys.exit(f"xprop: the simulation reported {sorted(counts)}, see {work}/xprop.log")

print(f"xprop: {args.cycles} cycles after {args.reset_cycles} cycles of reset, four-state Icarus on {subject}")
print(f"{'output':<16} {'unknown cycles':>15}")
for name in CONTROLS:
    print(f"{name:<16} {counts[name]:>15}")
if any(counts.values()):
    sys.exit("xprop: FAIL, a control output is X or Z after reset")
print("xprop: PASS, no control output is X or Z after reset")
