# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source flow/setup.tcl
load_design $flow_dir/2_floorplan.odb
read_constraints

# Synthesis buffers go, so that placement and repair buffer by distance
remove_buffers

# scan_en reaches every flop and clock gate and is constant in this mode, so
# repair would buffer it without timing. Its tree is built with the chains.
set_dont_touch [get_nets scan_en]

# The logic is wire-bound, so cells are spread over the free area rather than packed
global_placement -timing_driven -routability_driven -density 0.55

# Placement keeps the buffers of its timing-driven repair, which need supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $flow_dir/3_1_gpl.odb
