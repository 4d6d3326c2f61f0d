# Shared procedures of the layout stages

# Libraries

# One corner for placement, slow and fast from the clock tree on. The macros have a typical view
# only, which serves both corners.
proc read_libraries {corners} {
    global kit
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $kit(libs_$corner) $kit(macro_libs)] { read_liberty -corner $corner $lib }
    }
}

proc read_kit {corners} {
    global kit
    read_lef $kit(tech_lef)
    foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] { read_lef $lef }
    read_libraries $corners
}

# Padding

# The placer and the legalizer keep a free site beside the cells with the most pins, whose pins the
# router could not reach in crowded rows. The padding lives in the session only, so every stage that
# places sets it again.
proc pad_cells {} {
    global place
    set masters [get_lib_cells -quiet $place(padded_cells)]
    if {![llength $masters]} { error "no library cell matches $place(padded_cells)" }
    set_placement_padding -masters $masters -left $place(padding) -right $place(padding)
}

# Threshold share

proc physical_only {master} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc vt_counts {} {
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[physical_only $master]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { dict incr counts $flavour }
    }
    return $counts
}

proc slvt_percent {} {
    set counts [vt_counts]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    return [expr {100.0 * [dict get $counts SL] / $total}]
}

# Repair may swap cells to SLVT beyond the cap. The SLVT cells with the most setup slack then go
# back to LVT, which is the same footprint, until the share is under the cap.
proc vt_guard {} {
    global vt
    set limit [expr {$vt(max_slvt_percent) - $vt(guard_percent)}]
    set counts [vt_counts]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set excess [expr {[dict get $counts SL] - int(floor($limit * $total / 100.0))}]
    if {$excess <= 0} {
        puts [format "vt: SLVT %.1f%% of %d cells" [slvt_percent] $total]
        return
    }
    set ranked {}
    foreach cell [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"] {
        set slack 1e9
        foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
        }
        lappend ranked [list $slack $cell]
    }
    set swapped 0
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
        if {$swapped >= $excess} break
        set cell [lindex $entry 1]
        set twin [regsub {_SL$} [get_property $cell ref_name] _L]
        if {[catch {replace_cell $cell $twin} done] || !$done} continue
        incr swapped
    }
    set share [slvt_percent]
    puts [format "vt: %d SLVT cells back to LVT, SLVT now %.1f%%" $swapped $share]
    if {$share > $vt(max_slvt_percent)} {
        error [format "SLVT stays at %.1f%%, over %s%%" $share $vt(max_slvt_percent)]
    }
}

proc write_vt_share {file} {
    set counts [vt_counts]
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set out [open $file w]
    foreach {flavour label} {L LVT R RVT SL SLVT} {
        puts $out [format "%s: %d cells, %.1f%%" $label [dict get $counts $flavour] \
            [expr {100.0 * [dict get $counts $flavour] / $total}]]
    }
    close $out
}

# Stage figures

proc scene_slack {corner side} {
    return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

proc scene_tns {corner side} {
    return [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]}]
}

# Scan modes (shift, capture) beside func, each in a mode of its own at each of the session's
# corners (shift_fast and so on), as sign-off reads them one corner at a time. The session must have
# named its own mode func (set_mode func before read_sdc).
# The hold corner, the last, reads first. The port budgets take the register nearest the mean clock
# arrival at every corner whose scenes already have the clock, and at FF that must be the register
# that sign-off takes. Read after the slow corner, FF's reference came 7 ps later on the scan_in
# paths, which hid their capture hold miss.
proc read_scan_modes {modes} {
    global kit
    foreach corner [lreverse [mode_corners func]] {
        foreach mode $modes {
            set_mode ${mode}_$corner
            define_scene ${mode}_$corner -mode ${mode}_$corner -liberty [concat $kit(libs_$corner) $kit(macro_libs)]
            read_sdc -mode ${mode}_$corner [set ::${mode}_sdc]
        }
    }
    set_mode func
}

proc has_mode {mode} {
    return [expr {[llength [mode_corners $mode]] > 0}]
}

# The scenes of a mode, or of its modes a corner
proc mode_corners {mode} {
    set scenes {}
    foreach item [get_modes] {
        set name [get_name $item]
        if {$name ne $mode && ![string match ${mode}_* $name]} continue
        lappend scenes {*}[lmap scene [get_scenes -modes $name] { get_name $scene }]
    }
    return $scenes
}

# {slack scene} of the worst scene of a mode
proc mode_worst {mode side} {
    set worst {}
    foreach scene [mode_corners $mode] {
        set slack [scene_slack $scene $side]
        if {![llength $worst] || $slack < [lindex $worst 0]} { set worst [list $slack $scene] }
    }
    return $worst
}

proc write_timing_report {file corners} {
    set out [open $file w]
    foreach corner $corners {
        puts $out [format "%s: setup wns %.2f tns %.2f, hold wns %.2f tns %.2f" $corner \
            [scene_slack $corner max] [scene_tns $corner max] [scene_slack $corner min] [scene_tns $corner min]]
    }
    close $out
    report_checks -path_delay max -group_path_count 5 -scenes $corners >> $file
    report_checks -path_delay min -group_path_count 5 -scenes $corners >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corners >> $file
}

# Setup at the first corner, hold at the last, so with one corner both come from it. Files go to
# the stage's folder, with a prefix where a stage reports twice. A session with scan modes adds each
# mode's worst setup and hold over its corners, and each corner's.
proc report_stage {stage {prefix ""}} {
    global build
    set scan_modes [lmap mode {shift capture} { if {[has_mode $mode]} { set mode } else { continue } }]
    set corners [expr {[llength $scan_modes] ? [mode_corners func] : [lmap scene [sta::scenes] { $scene name }]}]
    set setup_corner [lindex $corners 0]
    set hold_corner [lindex $corners end]
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    set figures [dict create stage [string trimright $stage/$prefix /_] \
        setup_wns_ps [format %.1f [scene_slack $setup_corner max]] \
        setup_tns_ps [format %.0f [scene_tns $setup_corner max]] \
        setup_corner $setup_corner \
        hold_wns_ps [format %.1f [scene_slack $hold_corner min]] \
        hold_tns_ps [format %.0f [scene_tns $hold_corner min]] \
        hold_corner $hold_corner]
    foreach mode $scan_modes {
        foreach {side check} {max setup min hold} {
            lassign [mode_worst $mode $side] slack worst_scene
            set tns [tcl::mathfunc::min {*}[lmap scene [mode_corners $mode] { scene_tns $scene $side }]]
            dict set figures ${mode}_${check}_wns_ps [format %.1f $slack]
            dict set figures ${mode}_${check}_tns_ps [format %.0f $tns]
            dict set figures ${mode}_${check}_corner [regsub "^${mode}_" $worst_scene ""]
            foreach scene [mode_corners $mode] {
                dict set figures [regsub "^${mode}_" $scene ${mode}_${check}_]_ps [format %.1f [scene_slack $scene $side]]
            }
        }
    }
    dict set figures cells $cells
    dict set figures cell_area_um2 [format %.1f $area]
    dict set figures slvt_pct [format %.1f [slvt_percent]]

    set out [open $build/$stage/${prefix}figures.txt w]
    dict for {key value} $figures { puts $out "$key $value" }
    close $out
    puts "figures: $figures"

    write_timing_report $build/$stage/${prefix}timing.rpt $corners
    foreach mode $scan_modes {
        write_timing_report $build/$stage/${prefix}${mode}_timing.rpt [mode_corners $mode]
    }
    report_design_area > $build/$stage/${prefix}area.rpt
}

# ECO bookkeeping

# Masters and places of the cells, and the pins of each signal net.
proc netlist_snapshot {} {
    set block [ord::get_db_block]
    set cells {}
    foreach inst [$block getInsts] {
        if {[physical_only [$inst getMaster]]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $cells $nets]
}

# Nets that are new, whose pins changed, or that reach a cell that was added, resized or moved.
proc touched_nets {before after} {
    lassign $before old_cells old_nets
    lassign $after new_cells new_nets
    set block [ord::get_db_block]
    set names {}
    dict for {name pins} $new_nets {
        if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins} { dict set names $name 1 }
    }
    dict for {name cell} $new_cells {
        if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq $cell} continue
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set names [$net getName] 1 }
        }
    }
    return [lmap name [dict keys $names] { $block findNet $name }]
}

# Router figures

proc count_violations {drc_file} {
    if {![file exists $drc_file]} { error "no router report $drc_file" }
    set count 0
    set file [open $drc_file]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $file
    return $count
}

# Detailed routing goes on from its own wires while violations are left and their count falls.
proc route_until_clean {drc_file calls} {
    global min_routing_layer max_routing_layer route
    set last ""
    for {set call 1} {$call <= $calls} {incr call} {
        detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
            -or_seed $route(seed) -output_drc $drc_file -verbose 1
        set count [count_violations $drc_file]
        puts "route: call $call leaves $count violations"
        if {$count == 0 || ($last ne "" && $count >= $last)} break
        set last $count
    }
    return $count
}

# Violations in the detailed router's report, by type, into the stage's report and figures.
proc report_route {stage drc_file} {
    global build
    if {![file exists $drc_file]} { error "no router report $drc_file" }
    set counts {}
    set file [open $drc_file]
    while {[gets $file line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> kind]} { dict incr counts [string trim $kind] }
    }
    close $file
    set total [tcl::mathop::+ 0 {*}[dict values $counts]]
    set out [open $build/$stage/route.rpt w]
    puts $out "router violations: $total"
    dict for {kind count} $counts { puts $out "  $kind: $count" }
    close $out
    set figures [open $build/$stage/figures.txt a]
    puts $figures "router_violations $total"
    close $figures
    puts "route: $total violations left in $drc_file"
}

# Pins over a slew limit on the current parasitics, from the violator report; a line that looks like a
# violation but does not parse stops the stage.
proc slew_violators {report} {
    report_check_types -max_slew -violators > $report
    set pins {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {![string match "*VIOLATED*" $line]} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
            close $in
            error "slew report line not understood: $line"
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} {
            close $in
            error "slew report names $name, which is neither a pin nor a port"
        }
        lappend pins $pin
    }
    close $in
    return $pins
}

# A pin's place in database units: the middle of its shapes, or a port's first pin.
proc pin_xy {pin} {
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || $term eq ""} {
        set term [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
        lassign [$term getFirstPinLocation] ok x y
    } else {
        lassign [$term getAvgXY] ok x y
    }
    if {!$ok} { error "no place for pin [get_full_name $pin]" }
    return [list $x $y]
}

# An instance's output pin or an input port drives its net.
proc is_driver {pin} {
    set term [sta::sta_to_db_pin $pin]
    set direction [get_property $pin direction]
    if {$term eq "NULL" || $term eq ""} { return [expr {$direction eq "input"}] }
    return [expr {$direction eq "output"}]
}

# Nets that break a slew limit on extracted wires: the repair's estimates read them short, so it
# does not see them. Each such signal net gets one buffer half-way from its driver to the centre of
# its late loads, driving those loads (all loads where the driver's own pin is over). Clock nets are
# left to the clock tree. Returns the number of buffers.
proc split_slew_nets {report buffer_cell} {
    set by_net [dict create]
    foreach pin [slew_violators $report] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set name [get_full_name $net]
        dict lappend by_net $name $pin
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    dict for {name pins} $by_net {
        set net [get_nets $name]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] in {CLOCK POWER GROUND}} continue
        set driver ""
        set loads {}
        foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
            if {[is_driver $pin]} { set driver $pin } else { lappend loads $pin }
        }
        if {$driver eq ""} continue
        set late {}
        foreach pin $pins {
            if {[is_driver $pin]} { set late $loads; break }
            lappend late $pin
        }
        if {[llength $late] == 0} continue
        lassign [pin_xy $driver] x0 y0
        set sx 0.0
        set sy 0.0
        foreach pin $late {
            lassign [pin_xy $pin] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set n [llength $late]
        set x [expr {($x0 + $sx / $n) / 2.0 / $dbu}]
        set y [expr {($y0 + $sy / $n) / 2.0 / $dbu}]
        incr count
        insert_buffer -buffer_cell $buffer_cell -load_pins $late -location [list $x $y] \
            -buffer_name eco_slew_buf -net_name eco_slew_net
        puts [format "eco: net %s split at (%.2f, %.2f) before %d of %d loads" $name $x $y $n [llength $loads]]
    }
    return $count
}
