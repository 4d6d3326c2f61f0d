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
set shift_sdc constraints/shift.sdc
set capture_sdc constraints/capture.sdc
set dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# Options of the layout tool's own, from tools/tools.mk
set tool_options(cts) [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
set tool_options(extract) [expr {[info exists ::env(EXTRACT_OPTIONS)] ? $::env(EXTRACT_OPTIONS) : ""}]

# SLVT share of the standard cells, with a small reserve under the cap for later stages
set vt(max_slvt_percent) $::env(MAX_SLVT_PERCENT)
set vt(guard_percent) 0.5

# Floorplan

# Utilization counts every instance, macros included, over the core. The outline is worked out from
# the synthesized netlist unless core_width and core_height are set here to freeze it. They hold the
# core that 62% gave for the frozen RTL (38,313.8 um2 of instances), so later netlist changes no
# longer move it.
set floorplan(utilization) 0.62
set floorplan(aspect) 2.0
set floorplan(core_margin) 2.16
set floorplan(core_width) 351.594
set floorplan(core_height) 175.770

# Macro columns, in um from the core edges. The pair and descriptor channels leave room for about
# five hold buffers on each macro input. The blocks stand 45 um in, which leaves 54 um between the
# descriptor columns for the lanes. At 60 um that gap was 24 um, and most of the lanes' context
# registers went to the east strip, so that every merge crossed the east block.
set macros(residual_inset) 15.0
set macros(residual_channel) 10.0
set macros(bank_inset) 45.0
set macros(pair_channel) 10.0
set macros(desc_channel) 10.0
set macros(max_channel) 14.0
set macros(stack_gap) 0.072
set macros(pin_keepout) 2.0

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
# Added M5 straps between the core pairs stop this far from a macro.
set pdn(m5_macro_clearance) 1.0
set pdn(m6_width) 0.288
set pdn(m6_spacing) 0.096
set pdn(m6_pitch) 5.4
set pdn(m6_offset) 0.513
set pdn(m7_width) 0.544
set pdn(m7_spacing) 0.224
set pdn(m7_pitch) 10.8
# At 7.6 um from the core edge a strap pair lies over each of the two residual columns.
set pdn(m7_offset) 7.6
set pdn(cut_pitch_m6_m7) 0.08
set pdn(max_track_share) 0.20
set pdn(feed_tile) 40.0

# Dense M5 over the residual slices, which draw about 5 mW each on 8.4 x 33.6 um.
set pdn(residual_m5_pitch) 1.08

# Feed points: the first column of tiles ends at the west edge of the east residual column, so that
# each residual column has a column of feed points over it. Columns 2 and 3 take their points off
# centre, nearer bank 0's outer list column and bank 1's descriptor column, which have none nearby.
set pdn(feed_x) {2 85.0 3 125.0}

# Placement

set place(density) 0.70
set place(seed) 1
set place(setup_margin) 0
set place(max_utilization) 80
set place(padded_cells) {OA33* AO33* OA222* AO222*}
set place(padding) 1

# Clock tree

# Clock wires are estimated as routed on M5, whose resistance is well under the platform's average.
set cts(wire_layer) M5
set cts(root_buffer) BUFx12f_ASAP7_75t_SL
set cts(buffers) BUFx12f_ASAP7_75t_SL
set cts(macro_buffer) BUFx12f_ASAP7_75t_SL
set cts(macro_gate) ICGx4_ASAP7_75t_SL
set cts(cluster_size) 30
set cts(cluster_diameter) 40
set cts(ndr) root_only
set cts(balanced_clock) axi_clk
set cts(reference_clock) core_clk
set cts(delay_buffer) BUFx4f_ASAP7_75t_SL
set cts(balance_tolerance) 3.0
set cts(setup_margin) 0
set cts(hold_margin) 5
set cts(max_hold_buffer_percent) 20
# Shift paths from and to the scan ports are repaired with room for what routing adds.
set cts(shift_hold_margin) 10

# Routing

set route(clock_layers) M4-M7
# No layer adjustment: with the low layers cut by 0.3 or more the global route overflowed, and the
# detailed router closes what is left in further calls (max_calls).
set route(adjustments) {}
set route(congestion_iterations) 50
set route(seed) 0
set route(max_calls) 5
set route(setup_margin) 0
set route(hold_margin) 2
set route(fill_cells) {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Routed ECO

# The repair reads global-route parasitics, and the routed, extracted wires came out up to 50 ps
# slower on the paths it had just met, so it aims 30 ps above the target.
set eco(setup_target) 0
set eco(setup_margin) 30
set eco(hold_margin) 2
# Scan mode hold at the fast corner read up to 5 ps lower at sign-off than in the flow (capture 0.7
# against -1.8 ps from scan_in[10], sign-off's shift 2.6 ps on the same path), so the scan modes aim
# 8 ps to keep about 3 ps at sign-off.
set eco(scan_hold_margin) 8
# Options of the layout tool's own for the scan mode pass, from tools/tools.mk. Without them the pass
# also pads the ends that meet hold narrowly, in every mode: 324 buffers where one would do.
set tool_options(shift_hold) [expr {[info exists ::env(SHIFT_HOLD_OPTIONS)] ? $::env(SHIFT_HOLD_OPTIONS) : ""}]
# Up to this share of touched nets the ECO routes only those again. With 530 touched nets (0.6%)
# a fresh route of every net left 33 violations that two more calls did not clear.
set eco(max_touched_share) 0.02
set eco(rounds) 4
# Buffer that splits a net which is over a slew limit on its extracted wires
set eco(slew_buffer) BUFx4f_ASAP7_75t_R

# Scan

set scan(chains) 16
set scan(reset_ports) {core_rst_n axi_rst_n}
set scan(lockup_latch) DLLx1_ASAP7_75t_R
set scan(port_gate) AND2x2_ASAP7_75t_R
set scan(mode_port) scan_mode
set scan(enable_port) scan_en
set scan(enable_fanout) 24
set scan(enable_span) 40.0
set scan(enable_branches) 4
set scan(enable_leaf_buffer) BUFx4f_ASAP7_75t_R
set scan(enable_trunk_buffer) BUFx12f_ASAP7_75t_R
