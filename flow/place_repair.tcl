# Placement repair: port buffers, limits and setup at the slow corner, then legalization

source flow/settings.tcl
source flow/procs.tcl

read_kit slow
read_db $build/place/global.odb
set ::flow_scan_timing 1
read_sdc $func_sdc
source $kit(rc)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use
pad_cells

# Scan enable tree

source flow/scan_enable_tree.tcl

# Limits

estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# Setup

repair_timing -setup -setup_margin $place(setup_margin) -max_utilization $place(max_utilization)
vt_guard

# Legalization

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports

estimate_parasitics -placement
report_stage place
write_vt_share $build/place/vt_share.rpt

# Results

write_db $build/place/$design.odb
write_def $build/place/$design.def
