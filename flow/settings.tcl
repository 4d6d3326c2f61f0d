# Layout settings for waterfall_bsid, by stage

set design waterfall_bsid
set build $::env(BUILD_DIR)
set kit_dir $::env(KIT_DIR)
source $kit_dir/kit.tcl

# Common

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set min_routing_layer M2
set max_routing_layer M7
set func_sdc constraints/func.sdc

# Floorplan

# Utilization counts every instance, macros included, over the core. The outline is worked out from
# the synthesized netlist unless core_width and core_height are set here to freeze it.
set floorplan(utilization) 0.62
set floorplan(aspect) 2.0
set floorplan(core_margin) 2.16
set floorplan(core_width) ""
set floorplan(core_height) ""

# Macro columns, in um from the core edges. The pair and descriptor channels leave room for about
# five hold buffers on each macro input.
set macros(residual_inset) 15.0
set macros(residual_channel) 10.0
set macros(bank_inset) 60.0
set macros(pair_channel) 10.0
set macros(desc_channel) 10.0
set macros(max_channel) 14.0

set taps(distance) 25
set taps(halo) 1.0

set pins(horizontal_layers) M4
set pins(vertical_layers) M5
set pins(clock_window) 10.0

# Power grid

set pdn(rail_width) 0.018
set pdn(m5_width) 0.12
set pdn(m5_spacing) 0.072
set pdn(m5_pitch) 5.4
set pdn(m5_offset) 0.3
set pdn(m6_width) 0.288
set pdn(m6_spacing) 0.096
set pdn(m6_pitch) 5.4
set pdn(m6_offset) 0.513
set pdn(m7_width) 0.544
set pdn(m7_spacing) 0.224
set pdn(m7_pitch) 10.8
set pdn(m7_offset) 2.0
set pdn(cut_pitch_m6_m7) 0.08
set pdn(max_track_share) 0.20
set pdn(feed_tile) 40.0

# Placement

set place(density) 0.70
set place(seed) 1

# Scan

set scan(chains) 16
set scan(reset_ports) {core_rst_n axi_rst_n}
set scan(lockup_latch) DLLx1_ASAP7_75t_R
set scan(port_gate) AND2x2_ASAP7_75t_R
set scan(mode_port) scan_mode
