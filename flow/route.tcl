# Detailed routing, antenna check and repair, filler cells

source flow/settings.tcl
source flow/procs.tcl

read_kit {slow fast}
read_db $build/route/global.odb
set ::flow_scan_timing 1
set ::clock_tree_built 1
set_mode func
read_sdc $func_sdc
source $kit(rc)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $route(clock_layers)
set_dont_use $dont_use

# Detailed routing

route_until_clean $build/route/drc.rpt $route(max_calls)

# Antennas

# The kit's LEF has no antenna rules and no diode, so a violation can only be cured with bridges.
set antennas [check_antennas -report_file $build/route/antenna.rpt]
if {$antennas > 0} {
    repair_antennas "" -jumper_only
    route_until_clean $build/route/drc.rpt $route(max_calls)
    set antennas [check_antennas -report_file $build/route/antenna.rpt]
    if {$antennas > 0} { error "$antennas antenna violations after repair, see $build/route/antenna.rpt" }
}

# Fill

filler_placement $route(fill_cells)
global_connect
check_placement -verbose

# Reports

# Shift mode joins only for the reports: with it in the session from the start, detailed routing
# came out 2.5 ps worse in func setup and 5.5 ps in func hold.
read_scan_modes shift
extract_parasitics -ext_model_file $kit(rcx_rules) {*}$tool_options(extract)
report_stage route
report_route route $build/route/drc.rpt

# Results

write_db $build/route/$design.odb
write_def $build/route/$design.def
