# ============================================================================
# shift.sdc : scan shift mode of gauley_sch at 100 MHz
# ============================================================================
# Times in ps, capacitances in fF.

set clk_period 10000
source constraints/clock.tcl

# scan_en is high for the whole of scan shift, so only the scan inputs of the flops and the test enables of the clock gates are timed
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
array set budget {
  desc    4000
  grant   4000
  xsel    4000
  cmask   4000
  credit  4000
  ahb     4000
  scan    4000
}
source constraints/ports.tcl

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# rst_n has no budget of its own, because its delay counts toward the bound below
set_input_delay {*}$outside 0 [get_ports rst_n]

# rst_n is asynchronous and enters only through the two-stage reset synchronizer, so its path is bounded to 1250 ps from the pin without clock latency, as in functional mode
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer resolves the asynchronous edge, so no hold check applies from rst_n
set_false_path -hold -from [get_ports rst_n]
