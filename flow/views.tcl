# Liberty timing view of the block at one corner (CORNER in the environment)

# One corner a session: with several loaded, a view takes the slow corner's clock-to-output at the
# fast one as well, which hides hold misses in the parent.

source flow/settings.tcl
source flow/procs.tcl

set corner $::env(CORNER)
read_kit $corner
read_db $build/final/$design.odb

# The view is written from the functional constraints less set_driving_cell, which would otherwise
# count the clock port's driver into every arc.
set sdc_in [open $func_sdc]
set sdc_out [open $build/final/views_$corner.sdc w]
while {[gets $sdc_in line] >= 0} {
    if {![string match set_driving_cell* [string trim $line]]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $build/final/views_$corner.sdc
read_spef $build/final/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $build/final/${design}_$corner.lib
