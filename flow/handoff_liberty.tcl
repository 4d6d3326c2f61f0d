# Liberty timing view of a final layout in a scan mode at one corner (CORNER, MODE and HANDOFF_WORK in
# the environment, and HANDOFF_LAYOUT where it is not build/final)

# One corner a session, as for the functional views of the final stage: with several corners loaded,
# the fast view takes the slow corner's clock-to-output.

source flow/settings.tcl
source flow/procs.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set work $::env(HANDOFF_WORK)
set sdc_files [dict create shift $shift_sdc capture $capture_sdc]
set layout [expr {[info exists ::env(HANDOFF_LAYOUT)] ? $::env(HANDOFF_LAYOUT) : "$build/final"}]

read_kit $corner
read_db $layout/$design.odb

# The view is written from the mode's constraints less set_driving_cell, which would otherwise count
# the clock port's driver into every arc.
set sdc_in [open [dict get $sdc_files $mode]]
set sdc_out [open $work/views_${mode}_$corner.sdc w]
while {[gets $sdc_in line] >= 0} {
    if {![string match set_driving_cell* [string trim $line]]} { puts $sdc_out $line }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $work/views_${mode}_$corner.sdc
read_spef $layout/${design}_$corner.spef

write_timing_model -library_name ${design}_${mode}_$corner $work/${design}_${mode}_$corner.lib
