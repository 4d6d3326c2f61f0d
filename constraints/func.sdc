# waterfall_bsid, functional mode (ps, fF)

# Clocks

create_clock -name core_clk -period 689.66 [get_ports core_clk]
set_clock_latency -source 0 [get_clocks core_clk]

# axi_clk is core_clk divided by two outside the block, phase aligned with it, so it is declared on
# its own port with core_clk's rising edges. Its edge reaches the pin between 0 ps (early) and 60 ps
# (late) after core_clk's, whose own source latency is 0. A generated clock can't carry that window,
# since the timer replaces its source latency with the one it measures.
create_clock -name axi_clk -period 1379.32 -waveform {0 689.66} [get_ports axi_clk]
set_clock_latency -source -early 0 [get_clocks axi_clk]
set_clock_latency -source -late 60 [get_clocks axi_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode

# Functional mode: the clock muxes pass core_clk and axi_clk, and the scan flops take their D pins.
set_case_analysis 0 [get_ports scan_mode]
# The flow can leave scan_en free (flow_scan_timing) so that the shift paths get hold repair as well.
if {![info exists ::flow_scan_timing] || !$::flow_scan_timing} {
    set_case_analysis 0 [get_ports scan_en]
}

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
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# Intake (west)

set intake_inputs [get_ports -filter "direction == input" in_*]
set intake_outputs [get_ports -filter "direction == output" in_*]
set_input_delay {*}$core -max 300 $intake_inputs
set_input_delay {*}$core -min 0 $intake_inputs
set_output_delay {*}$core -max 300 $intake_outputs
set_output_delay {*}$core -min 0 $intake_outputs

# Descriptor (east)

set descriptor_inputs [get_ports -filter "direction == input" out_*]
set descriptor_outputs [get_ports -filter "direction == output" out_*]
set_input_delay {*}$core -max 345 $descriptor_inputs
set_input_delay {*}$core -min 0 $descriptor_inputs
set_output_delay {*}$core -max 345 $descriptor_outputs
set_output_delay {*}$core -min 0 $descriptor_outputs

# AXI4-Lite slave (north)

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 690 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 690 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Resets

# Both resets are asynchronous at the pins and pass a synchronizer inside, so only the wire to the
# synchronizers is bounded, to one core_clk period, and hold is not checked.
set_max_delay -ignore_clock_latency 689.66 -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
