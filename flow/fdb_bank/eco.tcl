source flow/fdb_bank/setup.tcl
source flow/common/corners.tcl
source flow/common/macro_clocks.tcl

set ::clock_tree_built 1
read_stage_corners 8_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPAIR ON EXTRACTED WIRES
# Each round repairs, routes the changed nets again and extracts them, and a
# round that makes timing worse is taken back. Shift mode follows for hold.
set rules $platform_dir/rcx_patterns.rules
hold_macro_clock_buffers FIRM
free_held_port scan_en
repair_extracted $hold_margin $rules $reports/9_eco_drc.rpt $slew_margin $setup_margin
switch_mode shift $shift_sdc_file
repair_extracted $hold_margin $rules $reports/9_eco_drc.rpt
hold_macro_clock_buffers PLACED
check_placement -verbose

report_cell_counts $reports/9_eco_cells.txt
write_stage 9_eco
