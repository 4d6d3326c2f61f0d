# Port budget on a clock that the constraints never anchor: the hand-off generator must refuse it

create_clock -name core_clk -period 689.66 [get_ports core_clk]
set_clock_latency -source 0 [get_clocks core_clk]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set_input_delay {*}$core -max 300 [get_ports in_valid]
set_output_delay {*}$late -max 300 [get_ports in_ready]
