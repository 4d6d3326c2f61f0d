# Flat port timing of a final layout at one corner and mode (CORNER, MODE and HANDOFF_WORK in the
# environment, and HANDOFF_LAYOUT where it is not build/final), for the hand-off SDC and the check of
# the timing views

source flow/settings.tcl
source flow/procs.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set work $::env(HANDOFF_WORK)
set sdc_files [dict create func $func_sdc shift $shift_sdc capture $capture_sdc]
set layout [expr {[info exists ::env(HANDOFF_LAYOUT)] ? $::env(HANDOFF_LAYOUT) : "$build/final"}]

read_kit $corner
read_db $layout/$design.odb
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]
read_spef $layout/${design}_$corner.spef

# Constraints as resolved

# The port budgets count from the clock arrival at a reference register that the constraints pick
# in this session. The written SDC names that register, and the hand-off SDC is built from it.
set resolved $work/resolved_${mode}_$corner.sdc
write_sdc $resolved

set references {}
set file [open $resolved]
while {[gets $file line] >= 0} {
    if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
        dict set references $clock $pin 1
    }
}
close $file
if {![dict size $references]} { error "no port budget of $mode names a reference register" }

set out [open $work/arrivals_${mode}_$corner.tsv w]
puts $out "clock\treference\tearly_ps\tlate_ps"
dict for {clock registers} $references {
    if {[dict size $registers] != 1} { error "$clock has several reference registers: [dict keys $registers]" }
    set pin [get_pins [dict keys $registers]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} { error "no rising arrival at [get_full_name $pin]" }
    puts $out [join [list $clock [get_full_name $pin] [format %.3f $early] [format %.3f $late]] \t]
}
close $out

# Port slacks

# INF marks a port that no check reaches in this mode (a constant or unread port). The credit is the
# common clock path that the worst path of the port shares with its reference register (CRPR),
# which a timing view of the block cannot carry.
proc slack_text {value} {
    if {$value eq "" || [string is alpha $value] || abs($value) > 1e20} { return INF }
    return [format %.3f $value]
}

proc credit_text {port side} {
    set ends [sta::find_timing_paths -to $port -path_delay $side -group_path_count 1]
    if {![llength $ends]} { return 0.000 }
    return [format %.3f [expr {1e12 * abs([[lindex $ends 0] check_crpr])}]]
}

set out [open $work/flat_${mode}_$corner.tsv w]
puts $out "port\tdirection\tsetup_ps\thold_ps\tsetup_credit_ps\thold_credit_ps"
foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    foreach port $ports {
        set setup [slack_text [get_property $port slack_max]]
        set hold [slack_text [get_property $port slack_min]]
        set credits {0.000 0.000}
        if {$direction eq "output"} {
            set credits [list [expr {$setup eq "INF" ? "0.000" : [credit_text $port max]}] \
                [expr {$hold eq "INF" ? "0.000" : [credit_text $port min]}]]
        }
        puts $out [join [list [get_full_name $port] $direction $setup $hold {*}$credits] \t]
    }
}
close $out

# Paths behind each output check

# A view carries one arc a port, with the worst path's credit, so where a second path to the port
# shares more clock path with the reference register the view reads pessimistic. The consistency
# check explains such a difference from these paths, one a startpoint.
set out [open $work/paths_${mode}_$corner.tsv w]
puts $out "port\tcheck\tslack_ps\tcredit_ps\tstartpoint"
foreach port [all_outputs] {
    foreach side {max min} check {setup hold} {
        set paths [sta::find_timing_paths -to $port -path_delay $side -group_path_count 8 \
            -endpoint_path_count 8 -unique_paths_to_endpoint]
        foreach path $paths {
            puts $out [join [list [get_full_name $port] $check [format %.3f [expr {1e12 * [$path slack]}]] \
                [format %.3f [expr {1e12 * abs([$path check_crpr])}]] [get_full_name [$path startpoint]]] \t]
        }
    }
}
close $out

puts [format "flat %s %s: setup %.1f ps, hold %.1f ps" $mode $corner \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
