source flow/fdb_bank/setup.tcl
source flow/common/corners.tcl
source flow/common/macro_clocks.tcl
source flow/common/ports.tcl

read_stage_corners 6_place

# CLOCK TREE
# Clock wires are estimated on M5, where the tree runs, rather than by the
# platform's mean of all layers.
set sram_clocks [detach_macro_clocks $sram_master clk]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
build_clock_trees $clock_root_buffer $clock_buffers $clock_max_skew
attach_macro_clocks $sram_clocks $sram_clock_buffer $sram_clock_levels
set_propagated_clock [all_clocks]

# Cells under the SRAM clock buffers make way for them.
detailed_placement

# ENABLE PORTS
# A clock gate whose enable comes straight from a port sits early in the tree
# and has the port's whole budget less its own setup. Its port buffer is made
# strong, since the setup grows with the enable's slew, and the gate takes the
# primary flavour (LVT), whose setup is shorter. Repairs change neither.
set port_buffers [port_buffers]
foreach pin [get_pins -hierarchical */ENA] {
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set buffer [[ord::get_db_block] findInst [get_full_name [$driver instance]]]
    if {[$buffer getName] ni $port_buffers} continue
    $buffer setDoNotTouch 0
    $buffer swapMaster [[ord::get_db] findMaster $enable_port_buffer]
    $buffer setDoNotTouch 1
    set gate [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    regsub {_[A-Z]+$} [[$gate getMaster] getName] _[primary_tag] fast_gate
    $gate swapMaster [[ord::get_db] findMaster $fast_gate]
    puts "enable port: [$buffer getName] drives [$gate getName], now $fast_gate"
  }
}

# REPAIR BEHIND THE TREE
# Port budgets now count from the registers' mean clock arrival, so the
# constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
hold_macro_clock_buffers PLACED
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_cell_counts $reports/7_cts_cells.txt
report_floorplan $reports/7_cts.txt
write_stage 7_cts
