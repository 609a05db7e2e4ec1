#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py : shift a pattern through every scan chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/backend/6_final.v")
parser.add_argument("--chains", default="build/backend/scan_chains.txt")
parser.add_argument("--work", default="build/backend/scan_shift")
parser.add_argument("--top", default="gauley_sch")
parser.add_argument("--margin", type=int, default=64)
args = parser.parse_args()

kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
lengths = {}
for line in Path(args.chains).read_text().splitlines():
    if line.startswith("#") or not line.strip():
        continue
    chain = int(line.split()[0])
    lengths[chain] = lengths.get(chain, 0) + 1
chains = sorted(lengths)
if chains != list(range(16)):
    sys.exit(f"scan shift: {args.chains} lists chains {chains}, not 0 to 15")

# ----------------------------------------------------------------------------
# Cell models from the kit's Liberty
# ----------------------------------------------------------------------------
# Yosys turns each cell's Liberty function into a model. Clock gates have no
# function there, so their model is written here from the cell's description:
# a latch open while CLK is low, on ENA or SE.
libraries = []
for vt in ("LVT", "SLVT"):
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        found = sorted((kit / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*"))
        if len(found) != 1:
            sys.exit(f"scan shift: expected one {group} {vt} SS library, found {len(found)}")
        copy = work / found[0].name.replace(".gz", "")
        data = subprocess.run(["zcat", "-f", str(found[0])], check=True, capture_output=True).stdout
        copy.write_bytes(data)
        libraries.append(copy)

models = work / "cells.v"
script = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
subprocess.run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {models}"], check=True)

netlist = Path(args.netlist).read_text()
gates = sorted(set(re.findall(r"^\s*(ICGx\w+_ASAP7_75t_S?L)\s", netlist, re.M)))
with models.open("a") as out:
    for gate in gates:
        out.write(f"""
module {gate} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""")

# Icarus cannot parse the edge-sensitive paths in the SRAM models' specify
# blocks, which hold only zero delays, so they are cut from the copies.
macros = []
for name in ("fakeram_256x64", "fakeram7_256x32"):
    copy = work / f"{name}.v"
    text = (kit / "verilog" / f"{name}.v").read_text()
    copy.write_text(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M))
    macros.append(copy)

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
if not re.search(rf"^module {args.top}\b", netlist, re.M):
    sys.exit(f"scan shift: no module {args.top} in {args.netlist}")
ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", netlist, re.M)
for needed in ("clk", "scan_en", "scan_in", "scan_out"):
    if needed not in [name for _, _, name in ports]:
        sys.exit(f"scan shift: the netlist has no port {needed}")

cycles = max(lengths.values()) + args.margin
random.seed(7)
pattern = [random.getrandbits(16) for _ in range(cycles)]
(work / "pattern.hex").write_text("".join(f"{word:04x}\n" for word in pattern))

declarations = []
connections = []
for direction, width, name in ports:
    declarations.append(f"  {'logic' if direction == 'input' else 'wire'} {width or ''} {name};")
    connections.append(f".{name}({name})")
inputs = [name for direction, _, name in ports if direction == "input" and name not in ("clk", "scan_en", "scan_in")]

(work / "scan_shift_tb.v").write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;
{chr(10).join(declarations)}
  reg [15:0] pattern [0:{cycles - 1}];
  integer cycle;

  {args.top} dut ({", ".join(connections)});

  initial begin
    $readmemh("{work}/pattern.hex", pattern);
{chr(10).join(f"    {name} = '0;" for name in inputs)}
    clk = 1'b0;
    scan_en = 1'b1;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $finish;
  end
endmodule
""")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
binary = work / "scan_shift.vvp"
compile = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
                          str(work / "scan_shift_tb.v"), args.netlist, str(models), *map(str, macros)],
                         capture_output=True, text=True)
(work / "compile.log").write_text(compile.stdout + compile.stderr)
if compile.returncode:
    sys.exit(f"scan shift: FAIL, Icarus could not compile the netlist, see {work}/compile.log")
run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
(work / "scan_shift.log").write_text(run.stdout + run.stderr)
if run.returncode:
    sys.exit(f"scan shift: simulation failed, see {work}/scan_shift.log")

outputs = {}
for line in run.stdout.splitlines():
    if line.startswith("SHIFT"):
        _, cycle, _, word = line.split()
        outputs[int(cycle)] = word[::-1]
if len(outputs) != cycles:
    sys.exit(f"scan shift: {len(outputs)} of {cycles} cycles were simulated")

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------
# Every SDFH stores the inverse of its input, so a chain of odd length hands
# out the pattern inverted. Bit n of the pattern leaves scan_out[c] after
# clock n + length - 1.
def mismatches(chain, length):
    inverted = length % 2
    count = 0
    for cycle in range(length - 1, cycles):
        expected = str(((pattern[cycle - length + 1] >> chain) & 1) ^ inverted)
        if outputs[cycle][chain] != expected:
            count += 1
    return count, cycles - length + 1

failed = 0
print(f"{'chain':>5} {'length':>7} {'inverted':>9} {'bits':>6} {'mismatches':>11} {'at length-1':>12} {'at length+1':>12}")
for chain in chains:
    length = lengths[chain]
    wrong, compared = mismatches(chain, length)
    shorter, _ = mismatches(chain, length - 1) if length > 1 else (compared, 0)
    longer, _ = mismatches(chain, length + 1)
    exact = wrong == 0 and shorter > 0 and longer > 0
    failed += not exact
    print(f"{chain:>5} {length:>7} {'yes' if length % 2 else 'no':>9} {compared:>6} {wrong:>11} {shorter:>12} {longer:>12}")

total = sum(lengths.values())
print(f"scan shift: {len(chains)} chains, {total} flops, {cycles} shift cycles on {args.netlist}")
if failed:
    sys.exit(f"scan shift: FAIL, {failed} chains do not shift the pattern at their stitched length")
print("scan shift: every chain shifts the pattern at its stitched length")
