# Global routing on M2 to M7, repair on the global routes, and the guides

source flow/settings.tcl
source flow/procs.tcl

read_kit {slow fast}
read_db $build/cts/$design.odb
set ::flow_scan_timing 1
set ::clock_tree_built 1
read_sdc $func_sdc
source $kit(rc)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $route(clock_layers)
set_dont_use $dont_use
pad_cells

# Routing

foreach {layer adjustment} $route(adjustments) { set_global_routing_layer_adjustment $layer $adjustment }
# Congestion is allowed here so that the route always finishes; the overflow check after this stage
# stops the flow before detailed routing.
global_route -allow_congestion -congestion_iterations $route(congestion_iterations) -verbose

# Repair on global routes

# Timing on placement estimates read 400 ps better than on the routed wires, so setup and hold are
# repaired again on the global routes, whose wires are close to the final ones.
estimate_parasitics -global_routing
report_stage route unrepaired_
repair_design
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin) -setup_margin $route(setup_margin)
# Setup repair removes buffers, an input port's own among them, and every input port must keep
# one. Outputs are left alone: a second buffering adds a buffer to every output again.
buffer_ports -inputs
vt_guard
detailed_placement
check_placement -verbose

# The repaired netlist is routed afresh, and this route is the one that the overflow check judges:
# an incremental update after the repair ended with overflow where a full route had none.
global_route -allow_congestion -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $build/route/congestion.rpt -verbose
write_guides $build/route/$design.guide

# Reports

estimate_parasitics -global_routing
report_stage route global_

# Results

write_db $build/route/global.odb
write_def $build/route/global.def
