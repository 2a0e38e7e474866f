# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# The scan enable is left free, so its input delay below times its rise before
# the first shift edge and its fall before the capture edge at every scan flop
# select and clock gate test enable.

source constraints/fdb_bank.common.sdc

# PORT BUDGETS
# Every port gets the ring's 2.5 ns on each side, as at the top.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2500 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 40 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
