# Hold repair in scan shift mode, after the clock tree: the functional constraints leave the scan
# ports quiet, so the paths from scan_in and to scan_out are repaired here, on scan_clk

source flow/settings.tcl
source flow/procs.tcl

read_kit {slow fast}
read_db $build/cts/func.odb
set ::clock_tree_built 1
read_sdc $shift_sdc
source $kit(rc)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $route(clock_layers)
set_dont_use $dont_use
pad_cells
set_wire_rc -clock -layer $cts(wire_layer)
estimate_parasitics -placement

repair_timing -hold -hold_margin $cts(shift_hold_margin)
vt_guard
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage cts shift_

write_db $build/cts/$design.odb
write_def $build/cts/$design.def
