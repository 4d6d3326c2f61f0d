# Timing at the residual macros and their clock gates on the final layout, at one mode and corner
# (MODE, CORNER, REVIEW_SPEF and REVIEW_OUT in the environment; REVIEW_SDC replaces the mode's
# constraints)

source flow/settings.tcl
source flow/procs.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set sdc_files [dict create func $func_sdc capture $capture_sdc]
set sdc [expr {[info exists ::env(REVIEW_SDC)] ? $::env(REVIEW_SDC) : [dict get $sdc_files $mode]}]

read_kit $corner
read_db $build/final/$design.odb
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(REVIEW_SPEF)

# Objects

set slices [get_cells u_residual_buffer.g_slice*.u_slice_ram.u_macro]
if {[llength $slices] != 8} { error "found [llength $slices] residual macros, not 8" }
set slice_inputs {}
set slice_clocks {}
foreach pin [get_pins -of_objects $slices -filter "direction == input"] {
    if {[regexp {/[rw]clk$} [get_full_name $pin]]} {
        lappend slice_clocks $pin
    } else {
        lappend slice_inputs $pin
    }
}
set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
set read_data [get_pins u_residual_buffer.residual_q*/D]
set write_enable [get_pins u_residual_buffer.u_write_clock_gate.u_icg/ENA]
set read_enable [get_pins u_residual_buffer.u_read_clock_gate.u_icg/ENA]
foreach {name objects} [list "slice inputs" $slice_inputs "slice clock pins" $slice_clocks \
    "slice outputs" $slice_outputs "residual_q inputs" $read_data "write gate enable" $write_enable \
    "read gate enable" $read_enable] {
    if {![llength $objects]} { error "no $name found" }
}

# Figures

# One line a figure: the worst path's slack, its startpoint and its endpoint. A figure that finds no
# path fails, as does a negative one.
set out [open $::env(REVIEW_OUT) w]
puts $out "figure\tmode\tcorner\tvalue_ps\tstartpoint\tendpoint"
set failures 0

proc figure {name side args} {
    global out mode corner failures
    set paths [sta::find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        puts "FAIL review: $name at $mode $corner has no timed path"
        incr failures
        return
    }
    set path [lindex $paths 0]
    set slack [expr {1e12 * [$path slack]}]
    puts $out [join [list $name $mode $corner [format %.1f $slack] [get_full_name [$path startpoint]] \
        [get_full_name [$path endpoint]]] \t]
    puts [format "%s at %s %s: %+.1f ps" $name $mode $corner $slack]
    if {$slack < 0} {
        puts "FAIL review: $name at $mode $corner is negative"
        incr failures
    }
}

figure "slice input hold" min -to $slice_inputs
figure "slice input setup" max -to $slice_inputs
figure "write gate enable setup" max -to $write_enable
if {$mode eq "func"} {
    figure "read data setup" max -through $slice_outputs -to $read_data
    figure "read gate enable setup" max -to $read_enable
}

# Clock arrival at the slices' clock pins, against the spread over every register clock pin (the
# property is in the constraints' unit, ps)
proc arrival_range {pins} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e20} { lappend arrivals $arrival }
    }
    if {[llength $arrivals] != [llength $pins]} { return {} }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [format "%.1f %.1f %.1f" [lindex $arrivals 0] $mean [lindex $arrivals end]]
}

foreach {name clock_pins} [list "slice clock arrival" $slice_clocks "register clock arrival" \
    [all_registers -edge_triggered -clock_pins]] {
    set range [arrival_range $clock_pins]
    if {$range eq ""} {
        puts "FAIL review: some of the $name pins have no arrival"
        incr failures
        continue
    }
    lassign $range low mean high
    puts $out [join [list "$name min mean max" $mode $corner "$low $mean $high" - -] \t]
    puts "$name at $mode $corner: $low to $high ps, mean $mean ps"
}
close $out

if {$failures} { error "$failures review figures failed at $mode $corner" }
