source $::env(FLOW_SETUP)
source flow/common/corners.tcl
source flow/oregano_fdb/clocks.tcl

read_stage_corners 6_place

# CLOCK TREES
# The partitions' clock pins are sinks whose views give the partition's own insertion delay, so the tree
# reaches them early by that much and their registers line up with the spine's.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
build_clock_trees $clock_root_buffer $clock_buffers $clock_max_skew
set_propagated_clock [all_clocks]

# REPAIR BEHIND THE TREE
# Port budgets now count from the port registers' mean clock arrival, so the constraints are read again
# with the tree built. The scan enable is freed so that its tree gets slew repair, and shift mode follows
# for hold along the chains.
set ::clock_tree_built 1
read_sdc $sdc_file
free_held_port scan_en
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
switch_mode shift $shift_sdc_file
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# SAVE
estimate_parasitics -placement
report_clock_arrivals $reports/7_cts_clocks.txt
report_cell_counts $reports/7_cts_cells.txt
write_stage 7_cts
