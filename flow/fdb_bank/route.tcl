source flow/fdb_bank/setup.tcl
source flow/common/corners.tcl
source flow/common/macro_clocks.tcl

set ::clock_tree_built 1
read_stage_corners 7_cts
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/8_congestion.rpt
estimate_parasitics -global_routing

# REPAIR
# Functional mode comes first, with the scan enable free so that its tree gets
# slew repair, then hold in shift mode, where the chains run from flop to
# flop.
hold_macro_clock_buffers FIRM
free_held_port scan_en
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
switch_mode shift $shift_sdc_file
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin

hold_macro_clock_buffers PLACED
detailed_placement
global_route -start_incremental
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $reports/8_route_drc.rpt
check_placement -verbose

report_cell_counts $reports/8_route_cells.txt
write_stage 8_route
