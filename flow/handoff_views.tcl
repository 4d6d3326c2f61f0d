# Port timing of the hand-off views at one corner and mode (CORNER, MODE, HANDOFF_DIR, HANDOFF_KIT and
# HANDOFF_WORK in the environment): the LEF and Liberty of the block under a small top, with the
# hand-off SDC

set design waterfall_bsid
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
source $::env(HANDOFF_KIT)/kit.tcl

# Views

# The plain timer reads no LEF and links from Liberty alone.
if {[llength [info commands read_lef]]} {
    read_lef $kit(tech_lef)
    read_lef $handoff/$design.lef
}
foreach lib $kit(libs_$corner) { read_liberty $lib }
read_liberty $handoff/[expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}].lib
read_verilog $work/${design}_top.v
link_design ${design}_top

# A block without its timing view would link as a black box and report no slack at all.
set block [get_cells u_block]
if {[get_property [get_property $block liberty_cell] name] ne $design} {
    error "u_block is not linked to the timing view of $design"
}
# Plain OpenSTA returns the edges as one nested list.
set arcs [llength [concat {*}[get_timing_edges -of_objects $block]]]
if {$arcs == 0} { error "the timing view of $design has no arc" }

read_sdc $handoff/constraints/${mode}_$corner.sdc
# Propagated as in flat timing, so that the clock port's driver reaches the block's clock pins.
set_propagated_clock [all_clocks]

# Port slacks

proc slack_text {value} {
    if {$value eq "" || [string is alpha $value] || abs($value) > 1e20} { return INF }
    return [format %.3f $value]
}

set out [open $work/views_${mode}_$corner.tsv w]
puts $out "port\tdirection\tsetup_ps\thold_ps"
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    foreach port $ports {
        puts $out [join [list [get_full_name $port] $direction [slack_text [get_property $port slack_max]] \
            [slack_text [get_property $port slack_min]]] \t]
    }
}
close $out

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $work/views_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $work/views_${mode}_$corner.rpt
puts [format "views %s %s: %d arcs, setup %.1f ps, hold %.1f ps" $mode $corner $arcs \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
