# Final views of the routed block: database, DEF, netlists, parasitics, constraints and LEF abstract

source flow/settings.tcl
source flow/procs.tcl

read_kit {slow fast}
read_db $build/eco/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $kit(rc)

# Layout

check_placement -verbose
write_db $build/final/$design.odb
write_def $build/final/$design.def

# Netlists

# The plain netlist is for simulation and timing, the physical one (fill, taps and supplies) for
# layout against schematic.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[physical_only $master]} { lappend physical_masters [$master getName] }
    }
}
write_verilog -remove_cells $physical_masters $build/final/$design.v
write_verilog -include_pwr_gnd $build/final/${design}_physical.v

# Parasitics

# The kit has one set of extraction rules, so every corner gets the same extraction. Couplings are
# grounded, and a fault left by the router only warns here; the router's report counts it.
extract_parasitics -ext_model_file $kit(rcx_rules) {*}$tool_options(extract)
foreach corner {slow typical fast} { write_spef $build/final/${design}_$corner.spef }

# Constraints

write_sdc -map_hpins $build/final/$design.sdc

# Abstract

write_abstract_lef -bloat_occupied_layers $build/final/$design.lef

report_stage final
