# ============================================================================
# func.sdc : functional mode of gauley_sch at 800 MHz
# ============================================================================
# Times in ps, capacitances in fF.

set clk_period 1250
source constraints/clock.tcl

# scan_en is low in functional operation and in scan capture, so only the data inputs of the scan flops and the functional enables of the clock gates are timed
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
array set budget {
  desc    625
  grant   600
  xsel    450
  cmask   450
  credit  500
  ahb     550
  scan    625
}
source constraints/ports.tcl

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# rst_n has no budget of its own, because its delay counts toward the bound below
set_input_delay {*}$outside 0 [get_ports rst_n]

# rst_n is asynchronous and enters only through the two-stage reset synchronizer, so its path is bounded to one period from the pin without clock latency
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves the asynchronous edge, so no hold check applies from rst_n
set_false_path -hold -from [get_ports rst_n]
