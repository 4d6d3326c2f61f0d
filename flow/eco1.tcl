# ECO 1 on the routed layout of release 1.1: the patch's cones in, dead logic out, new cells placed
# around held start cells, touched nets routed again, then repair rounds on extracted wires

source flow/settings.tcl
source flow/procs.tcl

set start_db $::env(ECO_START)
set patch_tcl $::env(ECO_PATCH_TCL)
file mkdir $build/eco

read_kit {slow fast}
read_db $start_db
set ::flow_scan_timing 1
set ::clock_tree_built 1
read_sdc $func_sdc
source $kit(rc)
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $route(clock_layers)
set_dont_use $dont_use
pad_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
extract_parasitics -ext_model_file $kit(rcx_rules) {*}$tool_options(extract)
report_stage eco before_

# Start cells

# Every cell of release 1.1 keeps its master and place: repair may size and buffer only what the
# ECO adds, and the legalizer moves only new cells.
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[physical_only [$inst getMaster]]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start [netlist_snapshot]

proc start_cell {inst} {
    global start_cells
    return [dict exists $start_cells [$inst getName]]
}

# Cell lookup

# Names from the synthesized netlist carry no escapes; the database escapes bus brackets.
proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "eco1: no instance $name in the layout" }
    return $inst
}

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sequential {master} {
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

# A signal and the nets that buffers repeat it on, so that a new load can take the nearest copy
# rather than load the root of a long tree.
set trees [dict create]
proc buffer_tree {net} {
    global trees
    set root [$net getName]
    if {[dict exists $trees $root]} { return [dict get $trees $root] }
    set nets [list $net]
    for {set i 0} {$i < [llength $nets]} {incr i} {
        foreach iterm [[lindex $nets $i] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    dict set trees $root $nets
    return $nets
}

proc net_source_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [inst_xy [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {$ok} { return [list $x $y] }
    }
    error "eco1: net [$net getName] has no driver"
}

proc nearest_copy {net xy} {
    lassign $xy x y
    set best ""
    set best_distance 0
    foreach copy [buffer_tree $net] {
        # ports keep their input buffer as the only load
        if {[llength [$copy getBTerms]] > 0 && [llength [buffer_tree $net]] > 1} continue
        lassign [net_source_xy $copy] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    return $best
}

# Patch commands

set new_cells {}
set tie_count 0

proc eco_cell {name master x y} {
    global block dbu new_cells
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} { error "eco1: no master $master" }
    set inst [odb::dbInst_create $block $lib_master $name]
    if {$inst eq "NULL"} { error "eco1: cell $name not created" }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
}

proc named_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

proc eco_drive {cell pin net} {
    global block
    [[$block findInst $cell] findITerm $pin] connect [named_net $net]
}

# The net that feeds a load at xy: a new cell's net, the nearest copy of a register's output or an
# input port, or a new tie cell beside the load.
proc source_net {xy kind args} {
    global block dbu tie_count new_cells
    switch $kind {
        cell { return [named_net [lindex $args 0]] }
        reg {
            lassign $args name pin
            set net [[[find_inst $name] findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco1: $name/$pin drives no net" }
            return [nearest_copy $net $xy]
        }
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} { error "eco1: no port [lindex $args 0]" }
            return [nearest_copy [$bterm getNet] $xy]
        }
        const {
            set value [lindex $args 0]
            set master [[ord::get_db] findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
            set name eco1_tie$tie_count
            incr tie_count
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation {*}$xy
            $inst setPlacementStatus PLACED
            lappend new_cells $inst
            set net [odb::dbNet_create $block ${name}_net]
            [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
            return $net
        }
    }
    error "eco1: unknown source $kind"
}

proc eco_load {cell pin kind args} {
    global block
    set inst [$block findInst $cell]
    [$inst findITerm $pin] connect [source_net [inst_xy $inst] $kind {*}$args]
}

set rewired_nets {}
set endpoint_count 0
proc eco_endpoint {name pin kind args} {
    global rewired_nets endpoint_count
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend rewired_nets $old
    }
    $iterm connect [source_net [inst_xy $inst] $kind {*}$args]
    incr endpoint_count
}

# Moves of new cells to free sites, every other cell held where it stands, and the nets that changed
# routed again on their own
proc hold_start_cells {} {
    global block held
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [start_cell $inst]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
}

proc place_and_route {before label} {
    global block build route held
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set touched [touched_nets $before [netlist_snapshot]]
    puts "eco1: $label touches [llength $touched] nets"
    foreach net $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    route_until_clean $build/eco/drc.rpt $route(max_calls)
    set antennas [check_antennas -report_file $build/eco/antenna.rpt]
    if {$antennas > 0} { error "$antennas antenna violations after $label, see $build/eco/antenna.rpt" }
    filler_placement $route(fill_cells)
    global_connect
    check_placement -verbose
    return [llength $touched]
}

# Patch

remove_fillers
global_route -start_incremental
source $patch_tcl
puts "eco1: [llength $new_cells] cells added, $endpoint_count register and gate pins rewired"

# Dead logic

# Logic whose outputs no longer reach a pin goes, back from the nets that the rewired pins left.
set removed {}
set nets [lmap net $rewired_nets { $net getName }]
while {[llength $nets]} {
    set net [$block findNet [lindex $nets end]]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} continue
    if {$driver eq "" || [sequential [$driver getMaster]] || [physical_only [$driver getMaster]]} continue
    set outputs_used 0
    set inputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            foreach load [$other getITerms] { if {[$load isInputSignal]} { set outputs_used 1 } }
            if {[llength [$other getBTerms]]} { set outputs_used 1 }
        } else {
            lappend inputs [$other getName]
        }
    }
    if {$outputs_used} continue
    lappend removed [list [$driver getName] [[$driver getMaster] getName]]
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
    }
    lappend nets {*}$inputs
}
puts "eco1: [llength $removed] dead cells removed"

# Repair may size and buffer only what the ECO adds, and the nets that reach it.
foreach inst [$block getInsts] {
    if {[start_cell $inst]} { $inst setDoNotTouch 1 }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set reaches_patch 0
    foreach iterm [$net getITerms] {
        if {![start_cell [$iterm getInst]]} { set reaches_patch 1; break }
    }
    if {!$reaches_patch} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# The new logic is timed on estimates from its first places and repaired before it is routed, when
# sizing and buffering are still free to move new cells.
hold_start_cells
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco(setup_margin)
set patched_nets [place_and_route $start patch]

# Repair

# Rounds as in the routed ECO of the release, on the new logic only: the start cells are untouchable
# and held in place, so setup, hold and slew are mended by sizing and moving new cells and by new
# buffers. The patch's incrementers reach the clock with few cells, so area is cheap here.
set eco1_rounds 6
set_opt_config -area_per_period 20
for {set round 1} {$round <= $eco1_rounds + 1} {incr round} {
    extract_parasitics -ext_model_file $kit(rcx_rules) {*}$tool_options(extract)
    set setup_slack [scene_slack slow max]
    set hold_slack [scene_slack fast min]
    set slew_pins [sta::max_slew_violation_count]
    if {$setup_slack >= $eco(setup_target) && $hold_slack >= $eco(hold_margin) && $slew_pins == 0} {
        puts [format "eco1: setup %.1f ps, hold %.1f ps and slew need no repair" $setup_slack $hold_slack]
        break
    }
    if {$round > $eco1_rounds} {
        puts [format "eco1: after %d rounds setup %.1f ps, hold %.1f ps, %d pins over a slew limit" \
            $eco1_rounds $setup_slack $hold_slack $slew_pins]
        break
    }
    puts [format "eco1: repair round %d from setup %.1f ps, hold %.1f ps and %d pins over a slew limit" \
        $round $setup_slack $hold_slack $slew_pins]
    set before [netlist_snapshot]
    remove_fillers
    global_route -start_incremental
    hold_start_cells
    repair_design
    repair_timing -setup -setup_margin $eco(setup_margin)
    repair_timing -hold -hold_margin $eco(hold_margin) -setup_margin $eco(setup_margin)
    place_and_route $before "repair round $round"
}

# Changes against release 1.1

set added 0
set resized 0
set moved 0
set kept {}
foreach inst [$block getInsts] {
    if {[physical_only [$inst getMaster]]} continue
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { incr added; continue }
    lassign [dict get $start_cells $name] master x y
    if {[[$inst getMaster] getName] ne $master} { incr resized }
    if {[list {*}[$inst getLocation]] ne [list $x $y]} { incr moved }
}
set rerouted [llength [touched_nets $start [netlist_snapshot]]]
set out [open $build/eco/changes.txt w]
puts $out "cells_added $added"
puts $out "cells_removed [llength $removed]"
puts $out "cells_resized $resized"
puts $out "cells_moved $moved"
puts $out "nets_rerouted $rerouted"
puts $out "pins_rewired $endpoint_count"
close $out
set out [open $build/eco/removed.txt w]
foreach cell [lsort -index 0 $removed] { puts $out [join $cell " "] }
close $out
set out [open $build/eco/removed.toml w]
puts $out "# Cells of release 1.1 that ECO 1 removes, for the frozen check. Generated by flow/eco1.tcl and"
puts $out "# copied here by make eco1-removed."
puts $out "\[frozen\]"
puts $out "except = \["
foreach cell [lsort -index 0 $removed] { puts $out "  \"[string map {\\ {}} [lindex $cell 0]]\"," }
puts $out "\]"
close $out
puts "eco1: $added cells added, [llength $removed] removed, $resized resized, $moved moved, $rerouted nets rerouted"

# Reports and results

report_stage eco
report_route eco $build/eco/drc.rpt
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
write_db $build/eco/$design.odb
write_def $build/eco/$design.def
