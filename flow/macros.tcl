# Macro placement: residual slices in the west strip, banks 0 and 1 in the west block, banks 2 and 3
# mirrored in the east block, descriptor macros beside each block's inner face. Macros are found by
# master, and bank, container and slice are read from the instance name whatever the separators.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_origin [expr {[lindex [$m4_grid getGridY] 0] / double($dbu)}]
set m4_pitch [expr {([lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]) / double($dbu)}]

proc index_of {name key} {
    if {![regexp "${key}\[^0-9\]*(\[0-9\]+)" $name -> number]} {
        error "no $key index in macro $name"
    }
    return $number
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

# Offset of the first signal pin's centre from the bottom of the macro, as drawn.
proc pin_offset {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        return [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    }
    error "[$master getName] has no signal pin"
}

# Core-relative y at or above the one asked for that puts the macro's pins on M4 tracks.
proc snapped_y {master y orient} {
    global dbu core_y m4_origin m4_pitch
    set offset [pin_offset $master]
    if {$orient in {MX R180}} { set offset [expr {[$master getHeight] / double($dbu) - $offset}] }
    set steps [expr {ceil(($core_y + $y + $offset - $m4_origin) / $m4_pitch - 1e-6)}]
    return [expr {$m4_origin + $steps * $m4_pitch - $offset - $core_y}]
}

# Place at core-relative x, y (lower left), with the pins on M4 tracks. x is not snapped, so that
# columns that abut stay abutted, and the mirrored block is worked out in database units.
proc place_at {inst x y orient {mirror 0}} {
    global dbu core core_y
    set master [$inst getMaster]
    set x [expr {round($x * $dbu)}]
    if {$mirror} { set x [expr {[$core dx] - $x - [$master getWidth]}] }
    set y [expr {$core_y + [snapped_y $master $y $orient]}]
    $inst setOrient $orient
    $inst setLocation [expr {[$core xMin] + $x}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    return [expr {$y - $core_y + [[$inst getMaster] getHeight] / double($dbu)}]
}

proc mirrored {orient} {
    return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
}

set list_width [expr {[[[lindex [macros_of fakeram_256x128] 0] getMaster] getWidth] / double($dbu)}]
set desc_width [expr {[[[lindex [macros_of fakeram_256x64] 0] getMaster] getWidth] / double($dbu)}]
set slice_width [expr {[[[lindex [macros_of fakeregfile_128x64] 0] getMaster] getWidth] / double($dbu)}]

# Bank blocks

# Each bank is a back-to-back pair of columns, two macros high and flush with the south edge. The
# outer column reads from the west (east in the mirrored block), the inner one faces the middle. Top
# macros are flipped so that address and clock pins of a column meet at its middle. The rows of a
# stack keep stack_gap apart, since the macros' M4 blockages count as wide metal, which needs 72 nm
# to its neighbours, and diagonal neighbours would otherwise break the corner spacing rule.
set west_columns [list $macros(bank_inset)]
lappend west_columns [expr {[lindex $west_columns 0] + $list_width}]
lappend west_columns [expr {[lindex $west_columns 1] + $list_width + $macros(pair_channel)}]
lappend west_columns [expr {[lindex $west_columns 2] + $list_width}]
set desc_column [expr {[lindex $west_columns 3] + $list_width + $macros(desc_channel)}]

foreach inst [macros_of fakeram_256x128] {
    set name [$inst getName]
    set bank [index_of $name g_bank]
    set container [index_of $name g_list]
    set pair [expr {$bank < 2 ? $bank : 3 - $bank}]
    set inner [expr {$container / 2}]
    set upper [expr {$container % 2}]
    set x [lindex $west_columns [expr {2 * $pair + $inner}]]
    set bottom_orient [lindex {R0 MY} $inner]
    set orient [lindex {{R0 MX} {MY R180}} $inner $upper]
    set mirror [expr {$bank >= 2}]
    if {$mirror} {
        set bottom_orient [mirrored $bottom_orient]
        set orient [mirrored $orient]
    }
    set y 0.0
    if {$upper} {
        set y [expr {[snapped_y [$inst getMaster] 0.0 $bottom_orient] + [[$inst getMaster] getHeight] / double($dbu) \
            + $macros(stack_gap)}]
    }
    place_at $inst $x $y $orient $mirror
}

# Descriptor macros

# Banks 0 and 3 take the bottom of their column, banks 1 and 2 sit on top of them.
foreach inst [macros_of fakeram_256x64] {
    set bank [index_of [$inst getName] g_bank]
    set upper [expr {$bank == 1 || $bank == 2}]
    set x $desc_column
    set bottom_orient MY
    set orient [lindex {MY R180} $upper]
    set mirror [expr {$bank >= 2}]
    if {$mirror} {
        set bottom_orient [mirrored $bottom_orient]
        set orient [mirrored $orient]
    }
    set y 0.0
    if {$upper} {
        set y [expr {[snapped_y [$inst getMaster] 0.0 $bottom_orient] + [[$inst getMaster] getHeight] / double($dbu) \
            + $macros(stack_gap)}]
    }
    place_at $inst $x $y $orient $mirror
}

# Residual buffer

# Two columns of four slices near the west edge, centred in height, all reading toward the middle,
# with stack_gap between them as in the bank stacks.
set slice_height [expr {[[[lindex [macros_of fakeregfile_128x64] 0] getMaster] getHeight] / double($dbu)}]
set stack_bottom [expr {($core_h - 4 * $slice_height) / 2.0}]
set slices {}
foreach inst [macros_of fakeregfile_128x64] {
    lappend slices [list [index_of [$inst getName] g_slice] $inst]
}
set top $stack_bottom
foreach entry [lsort -integer -index 0 $slices] {
    lassign $entry slice inst
    set column [expr {$slice / 4}]
    set level [expr {$slice % 4}]
    set y [expr {$level == 0 ? $stack_bottom : $top + $macros(stack_gap)}]
    set x [expr {$macros(residual_inset) + $column * ($slice_width + $macros(residual_channel))}]
    set top [place_at $inst $x $y [lindex {MY R180} [expr {$level % 2}]]]
}

# Every macro must have been placed by one of the rules above.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] ([[$inst getMaster] getName]) has no place in the plan"
    }
}
