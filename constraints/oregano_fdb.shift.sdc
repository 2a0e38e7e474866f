# CORE CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# RING CLOCK
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# MODE
# The scan enable is left free, so its input delay below times its rise before
# the first shift edge and its fall before the capture edge at every scan flop
# select and clock gate test enable. Both resets stay inactive while the chains shift, so the reset synchronizers need no bypass.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# LOADS
set_load 10 [all_outputs]
set_load 10 [all_inputs]

source constraints/oregano_fdb.common.sdc

# CORE PORTS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set core_inputs [get_ports [concat req_* scan_en rst_n [lsearch -all -inline $core_scan scan_in*]]]
set core_outputs [get_ports [concat res_* [lsearch -all -inline $core_scan scan_out*]]]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# RING PORTS
set ring [at_mean_arrival ring_clk]
set ring_inputs [get_ports [concat ring_in_* ring_rst_n [lsearch -all -inline $ring_scan scan_in*]]]
set ring_outputs [get_ports [concat ring_out_* [lsearch -all -inline $ring_scan scan_out*]]]
set_input_delay {*}$ring -max 2500 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2500 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN ENABLE
# scan_en reaches the scan flops and clock gates of both domains, so it has the
# same budget against ring_clk as against clk. Its paths from one clock's
# budget into the other domain are crossings, and the bound of one core period
# between the clocks would hold a tester input to 709 ps. They are bounded by
# the shift period instead, as within one domain. The bound keeps the clock
# latencies, as the budget's single-cycle check does: without them it would be
# one insertion delay tighter than the budget in the flat netlist, and the
# partition's timing view, whose scan_en check holds its internal clock
# latency, could not express it.
set_input_delay {*}$ring -max 2500 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks ring_clk]
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks clk]
