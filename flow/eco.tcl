# Routed ECO: limits, setup and hold repaired on extracted parasitics in func and the scan modes, then
# the touched nets routed again

source flow/settings.tcl
source flow/procs.tcl

read_kit {slow fast}
read_db $build/route/$design.odb
set ::flow_scan_timing 1
set ::clock_tree_built 1
set_mode func
read_sdc $func_sdc
source $kit(rc)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $route(clock_layers)
set_dont_use $dont_use
pad_cells

extract_parasitics -ext_model_file $kit(rcx_rules) {*}$tool_options(extract)
report_stage eco before_

# Repair

# Each round repairs on the extracted wires of the round before. The router's wires come out slower
# than the repair's estimate, so one round left 48 ps of a 94 ps miss.
# Slew counts too: the repair estimates wires from the placement, which reads a long net short, so
# the rounds of ae1acaa met setup and hold and left 7 pins over the slew limit on one long net.
# The scan modes, shift and capture, join once func timing is met and are timed after every round
# from then on, with a hold margin of their own. With shift hold in view from the start, the setup
# repair of the first round kept back moves and ended 4.4 ps short of its func-only result (13.1
# against 17.5 ps). Capture hold is a target of its own: with shift alone repaired, the paths from
# scan_in into the first flop of a chain kept 0.7 ps in capture at FF, and -1.8 ps on sign-off's
# parasitics.
for {set round 1} {$round <= $eco(rounds) + 1} {incr round} {
    set setup_slack [scene_slack slow max]
    set hold_slack [scene_slack fast min]
    set slew_pins [sta::max_slew_violation_count]
    set timing_met [expr {$setup_slack >= $eco(setup_target) && $hold_slack >= $eco(hold_margin)}]
    if {$timing_met && ![has_mode shift]} {
        read_scan_modes {shift capture}
        extract_parasitics -ext_model_file $kit(rcx_rules) {*}$tool_options(extract)
    }
    set timing [format "setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
    set scan_met 0
    if {[has_mode shift]} {
        set scan_met 1
        foreach mode {shift capture} {
            set mode_setup [lindex [mode_worst $mode max] 0]
            set mode_hold [lindex [mode_worst $mode min] 0]
            set timing_met [expr {$timing_met && $mode_setup >= $eco(setup_target)}]
            set scan_met [expr {$scan_met && $mode_hold >= $eco(scan_hold_margin)}]
            append timing [format ", %s setup %.1f ps, %s hold %.1f ps" $mode $mode_setup $mode $mode_hold]
        }
    }
    if {$timing_met && $scan_met && $slew_pins == 0} {
        puts "eco: $timing and slew need no repair"
        if {$round == 1} { file copy -force $build/route/drc.rpt $build/eco/drc.rpt }
        break
    }
    if {$round > $eco(rounds)} {
        puts "eco: after $eco(rounds) rounds $timing, $slew_pins pins over a slew limit"
        break
    }
    puts "eco: round $round from $timing and $slew_pins pins over a slew limit"
    set before [netlist_snapshot]
    remove_fillers
    global_route -start_incremental
    # Nets over a slew limit on the extracted wires are split where the wires are, before the
    # repair's own estimates take over the timing.
    if {$slew_pins > 0} {
        set buffers [split_slew_nets $build/eco/slew_round$round.rpt $eco(slew_buffer)]
        puts "eco: $buffers nets split for slew"
    }
    repair_design
    # A round for slew or shift hold alone leaves func timing that is met as it is.
    if {!$timing_met} {
        repair_timing -setup -setup_margin $eco(setup_margin)
        repair_timing -hold -hold_margin $eco(hold_margin) -setup_margin $eco(setup_margin)
    }
    # The func hold repair sees the scan modes' ends too, at func's margin. Those still short of
    # the scan modes' own margin on the repair's wires get a pass of their own.
    if {[has_mode shift]} {
        set scan_hold [expr {min([lindex [mode_worst shift min] 0], [lindex [mode_worst capture min] 0])}]
        if {$scan_hold < $eco(scan_hold_margin)} {
            puts [format "eco: scan mode hold %.1f ps before its own pass" $scan_hold]
            repair_timing -hold -hold_margin $eco(scan_hold_margin) -setup_margin $eco(setup_margin) \
                {*}$tool_options(shift_hold)
        }
    }
    # Setup repair removes buffers, an input port's own among them, and every input port must keep
    # one.
    buffer_ports -inputs
    vt_guard
    detailed_placement
    check_placement -verbose

    # Nets whose pins changed, moved or were resized lose their wires and are routed again. An ECO
    # that touches many nets routes every net again from a fresh global route: with 19,000 of
    # 95,000 nets touched, three calls of the router left 1,800 violations on the touched nets'
    # updated guides and 16,500 with every net on its old guide, against 400 from a fresh route.
    set touched [touched_nets $before [netlist_snapshot]]
    set signal_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} { lappend signal_nets $net }
    }
    puts "eco: [llength $touched] of [llength $signal_nets] nets touched"
    if {[llength $touched] <= $eco(max_touched_share) * [llength $signal_nets]} {
        foreach net $touched {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
    } else {
        global_route -end_incremental
        foreach net $signal_nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "eco: every net routed again"
        foreach {layer adjustment} $route(adjustments) { set_global_routing_layer_adjustment $layer $adjustment }
        global_route -congestion_iterations $route(congestion_iterations)
    }
    route_until_clean $build/eco/drc.rpt $route(max_calls)
    set antennas [check_antennas -report_file $build/eco/antenna.rpt]
    if {$antennas > 0} { error "$antennas antenna violations after the ECO, see $build/eco/antenna.rpt" }
    filler_placement $route(fill_cells)
    global_connect
    check_placement -verbose
    extract_parasitics -ext_model_file $kit(rcx_rules) {*}$tool_options(extract)
}

# Reports

if {![has_mode shift]} {
    read_scan_modes {shift capture}
    extract_parasitics -ext_model_file $kit(rcx_rules) {*}$tool_options(extract)
}
report_stage eco
report_route eco $build/eco/drc.rpt

# Results

write_db $build/eco/$design.odb
write_def $build/eco/$design.def

# Acceptance

# An ECO whose route leaves more router violations than the routed database had is not taken, and
# the routed database goes on unchanged: the violations turn into shorts and spacing faults at
# sign-off, while the slack that the ECO gains does not close the clock either.
set routed [count_violations $build/route/drc.rpt]
set repaired [count_violations $build/eco/drc.rpt]
if {$repaired > $routed} {
    puts "eco: $repaired router violations against $routed after routing, so the routed database is kept"
    foreach name [list $design.odb $design.def drc.rpt timing.rpt shift_timing.rpt area.rpt route.rpt] {
        file copy -force $build/route/$name $build/eco/$name
    }
    set in [open $build/route/figures.txt]
    set out [open $build/eco/figures.txt w]
    while {[gets $in line] >= 0} {
        puts $out [expr {[string match "stage *" $line] ? "stage eco/kept_route" : $line}]
    }
    close $in
    close $out
}
