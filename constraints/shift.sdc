# waterfall_bsid, scan shift mode (ps, fF)

# Clocks

create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_latency -source 0 [get_clocks scan_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode

# Shift mode: both clock muxes pass scan_clk, and every scan flop takes its SI pin.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Derates

set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they take a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# Drivers and loads

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# Data ports

set data_inputs [get_ports -filter "direction == input" {in_* out_* s_axi_* scan_in* scan_en scan_mode}]
set_input_delay {*}$scan_clock -max 2000 $data_inputs
set_input_delay {*}$scan_clock -min 0 $data_inputs
set_output_delay {*}$scan_clock -max 2000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]

# Resets

# Both resets are asynchronous at the pins and pass a synchronizer inside, so only the wire to the
# synchronizers is bounded, to one core_clk period, and hold is not checked.
set_max_delay -ignore_clock_latency 689.66 -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
