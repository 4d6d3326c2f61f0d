# Placement: first global placement, scan stitching, timing-driven global placement, port buffers,
# repair and detailed placement

source flow/settings.tcl

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] { read_lef $lef }
foreach lib [concat $kit(libs_slow) $kit(macro_libs)] { read_liberty $lib }
read_db $build/place/scan_swap.odb
# scan_en stays free here, so that repair sees the shift paths and buffers scan_en.
set ::flow_scan_timing 1
read_sdc $func_sdc
source $kit(rc)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7*}

# Scan chains

global_placement -density $place(density) -random_seed $place(seed)
source flow/scan_stitch.tcl

# Timing-driven placement

global_placement -timing_driven -skip_initial_place -density $place(density) -random_seed $place(seed)

# Repair

estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# Legalization

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports

estimate_parasitics -placement
report_worst_slack -max > $build/place/timing.rpt
report_tns >> $build/place/timing.rpt
report_checks -path_delay max -group_path_count 5 >> $build/place/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/place/timing.rpt
report_design_area > $build/place/area.rpt

# Results

write_db $build/place/$design.odb
write_def $build/place/$design.def
