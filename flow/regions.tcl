# Unit regions for global placement. Sourced by place.tcl.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Macro blocks

# The list macros are split into the west and east block by the core's centre line, and each
# block's span is read from the placed macros.
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set spans [dict create west {} east {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $regions(block_master)} continue
    set bounds [$inst getBBox]
    set side [expr {[$bounds xMin] < $centre ? "west" : "east"}]
    dict lappend spans $side [list [$bounds xMin] [$bounds xMax]]
}
dict for {side spans_of_side} $spans {
    if {![llength $spans_of_side]} { error "regions: no $regions(block_master) macro in the $side block" }
    set left($side) [tcl::mathfunc::min {*}[lmap span $spans_of_side { lindex $span 0 }]]
    set right($side) [tcl::mathfunc::max {*}[lmap span $spans_of_side { lindex $span 1 }]]
    puts [format "regions: %s block from x %.2f to %.2f" $side \
        [expr {$left($side) / double($dbu)}] [expr {$right($side) / double($dbu)}]]
}

# Region boxes

# The strips outside the blocks are the regions. The placer closes a region to every cell outside
# its group, so the middle and the rows above the macro stacks are left to the cells of no region.
set margin [expr {round($regions(margin) * $dbu)}]
set box(west) [list [$core xMin] [$core yMin] [expr {$left(west) - $margin}] [$core yMax]]
set box(east) [list [expr {$right(east) + $margin}] [$core yMin] [$core xMax] [$core yMax]]

# Labels

# Registers and clock gates keep their unit's name, but the logic lost it in synthesis. Registers
# that match a pattern of regions(free) are named free, and so is the logic around them. A logic
# cell is given the unit that most of its loads have, and separately the one that most of its
# drivers have, both spread outward from the registers. It joins a region where the regions of
# the two agree or only one is known (beside the ports). Logic between a region and the middle,
# such as the retire data into the builder's capture register, so stays free. Nets wider than
# fanout_limit (clocks, resets, scan enable, selects) are left out.
proc unit_of {inst} {
    set name [string map {\\ ""} [$inst getName]]
    set dot [string first . $name]
    if {$dot < 0} { return "" }
    return [string range $name 0 [expr {$dot - 1}]]
}

set movable {}
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lappend movable $inst
    set name [unit_of $inst]
    if {$name eq ""} continue
    set full_name [string map {\\ ""} [$inst getName]]
    foreach pattern $regions(free) {
        if {[string match $pattern $full_name]} { set name free }
    }
    dict set registers $inst $name
}

set named [lsort -unique [dict values $registers]]
foreach side {west east} {
    foreach name $regions($side) {
        if {$name ni $named} { error "regions: no register of $name for the $side region" }
    }
}

set loads {}
set drivers {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK RESET SCAN}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > $regions(fanout_limit)} continue
    set sources {}
    set sinks {}
    foreach iterm $iterms {
        if {[$iterm isOutputSignal]} { lappend sources [$iterm getInst] } else { lappend sinks [$iterm getInst] }
    }
    foreach source $sources { dict lappend loads $source {*}$sinks }
    foreach sink $sinks { dict lappend drivers $sink {*}$sources }
}

proc spread_labels {links} {
    global movable registers
    set labels $registers
    while {1} {
        set found {}
        foreach inst $movable {
            if {[dict exists $labels $inst] || ![dict exists $links $inst]} continue
            set votes {}
            foreach other [dict get $links $inst] {
                if {[dict exists $labels $other]} { dict incr votes [dict get $labels $other] }
            }
            if {[dict size $votes]} {
                dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            }
        }
        if {![dict size $found]} break
        set labels [dict merge $labels $found]
    }
    return $labels
}

set downstream [spread_labels $loads]
set upstream [spread_labels $drivers]

# Regions

proc side_of {labels inst} {
    global region_of_unit
    if {![dict exists $labels $inst]} { return "" }
    set name [dict get $labels $inst]
    return [expr {[dict exists $region_of_unit $name] ? [dict get $region_of_unit $name] : "middle"}]
}

proc cell_area {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

set region_of_unit {}
foreach side {west east} {
    foreach name $regions($side) { dict set region_of_unit $name $side }
    set area($side) 0.0
    set unit_group($side) ""
}
set area(middle) 0.0
foreach inst $movable {
    set sides [lsort -unique [concat [side_of $downstream $inst] [side_of $upstream $inst]]]
    set side [expr {[llength $sides] == 1 ? [lindex $sides 0] : "middle"}]
    set area($side) [expr {$area($side) + [cell_area $inst]}]
    if {$side eq "middle"} continue
    if {$unit_group($side) eq ""} {
        set region [odb::dbRegion_create $block unit_$side]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$box($side)
        set unit_group($side) [odb::dbGroup_create $region unit_$side]
    }
    $unit_group($side) addInst $inst
}

# Room

# Free area is the core less the macros and placement blockages, and the middle gets what the two
# strips leave.
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [corners [$inst getBBox]] }
}
foreach blockage [$block getBlockages] { lappend obstacles [corners [$blockage getBBox]] }

proc free_area {box} {
    global obstacles dbu
    set free [overlap $box $box]
    foreach obstacle $obstacles { set free [expr {$free - [overlap $box $obstacle]}] }
    return [expr {$free / $dbu / $dbu}]
}

set free(middle) [free_area [corners $core]]
set sides middle
foreach side {west east} {
    if {$unit_group($side) eq ""} continue
    set free($side) [free_area $box($side)]
    set free(middle) [expr {$free(middle) - $free($side)}]
    lappend sides $side
}
foreach side $sides {
    set fill [expr {$area($side) / $free($side)}]
    puts [format "regions: %s takes %.0f um2 of %.0f um2 (%.0f%%)" $side $area($side) $free($side) [expr {100 * $fill}]]
    if {$fill > $place(density)} {
        error [format "regions: the %s is filled to %.0f%%, over the placement density %.2f" \
            $side [expr {100 * $fill}] $place(density)]
    }
}
