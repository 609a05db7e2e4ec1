#!/usr/bin/env bash
# ============================================================================
# model_copies.sh : run-time simulation models of kit cells
# ============================================================================
set -euo pipefail

out=${1:-build/models}
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$out"

# The kit's fakeram models OR each write into the old word, so the copies overwrite it
for macro in fakeram_256x64 fakeram7_256x32; do
  test -f "$kit/$macro.v"
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$kit/$macro.v"
done > "$out/fakeram.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram.v"

# Integrated clock gate, as its Liberty function gives it
cat > "$out/cells.v" <<'CELLS'
module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
CELLS
