# Scan capture mode on the routed block at one corner (CORNER in the environment); fails on any
# negative setup or hold slack

source flow/settings.tcl
source flow/procs.tcl

set corner $::env(CORNER)
read_kit $corner
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc $capture_sdc
# The flow's own parasitics, or sign-off's where CAPTURE_SPEF names them
if {[info exists ::env(CAPTURE_SPEF)]} {
    set spef $::env(CAPTURE_SPEF)
    set report_dir $::env(CAPTURE_REPORT_DIR)
} else {
    set spef $build/final/${design}_$corner.spef
    set report_dir $build/final
}
read_spef $spef
report_parasitic_annotation > $report_dir/annotation_$corner.rpt

set report $report_dir/capture_$corner.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set out [open $report a]
puts $out [format "capture %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
close $out
puts [format "capture %s: setup %.1f ps, hold %.1f ps" $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    error [format "capture mode fails at %s: setup %.1f ps, hold %.1f ps (see %s)" $corner $setup $hold $report]
}
