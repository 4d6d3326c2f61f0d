# Global placement: a first pass, scan stitching, then timing-driven placement

source flow/settings.tcl
source flow/procs.tcl

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] { read_lef $lef }
foreach lib [concat $kit(libs_slow) $kit(macro_libs)] { read_liberty $lib }
read_db $build/place/scan_swap.odb
# scan_en stays free here, so that repair sees the shift paths; its tree is built at placement repair.
set ::flow_scan_timing 1
read_sdc $func_sdc
source $kit(rc)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use
pad_cells

# Scan chains

global_placement -density $place(density) -random_seed $place(seed)
source flow/scan_stitch.tcl

# Timing-driven placement

global_placement -timing_driven -skip_initial_place -density $place(density) -random_seed $place(seed)

# Results

write_db $build/place/global.odb
write_def $build/place/global.def
