# Power grid: rails on M1 and M2, straps on M5, M6 and M7, macros joined from M5 over their M4 pins

source flow/settings.tcl

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] { read_lef $lef }
foreach lib [concat $kit(libs_slow) $kit(macro_libs)] { read_liberty $lib }
read_db $build/floorplan/$design.odb

# Supply nets

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
    -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing $pdn(m6_spacing) \
    -pitch $pdn(m6_pitch) -offset $pdn(m6_offset)
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing $pdn(m7_spacing) \
    -pitch $pdn(m7_pitch) -offset $pdn(m7_offset) -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs the V6 cuts 34 nm apart where the rule asks for 45, so the cut pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $pdn(cut_pitch_m6_m7) $pdn(cut_pitch_m6_m7)]

# Residual slice grid

# The sign-off solver takes a macro's current from its M4 supply stripes, so dense M5 over the slices
# keeps that path short. With the other macros' halo of 1 um the straps' ends crowd out the stacked
# vias of the first rail above the column, so the halo is 0.5 um here.
define_pdn_grid -name residual -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid residual -layer M5 -width $pdn(m5_width) -spacing $pdn(m5_spacing) \
    -pitch $pdn(residual_m5_pitch) -offset $pdn(m5_offset)
add_pdn_connect -grid residual -layers {M4 M5}
add_pdn_connect -grid residual -layers {M5 M6}

# Macro grid

# The other macros' supply stripes run across them on M4; the core's M5 straps drop onto them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Added M5 straps

# The M1 and M2 rails are only 18 nm wide, so the drop under a busy cell grows with its distance along
# the rail to the next M5 strap. pdngen draws one M5 pitch over the whole core, and a denser one would
# also take the M5 tracks that the buses need over the macros. The denser straps are therefore added
# here, only over rows: a second pair half-way between the core pairs, and pairs every 1.08 um in the
# 10 um channel between the residual columns, which holds clock leaf buffers and had the worst drop of
# the block. Each is joined down to the rails and up to M6 by copies of the via stacks that pdngen
# built at a core crossing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc supply_shapes {net_name layer_name} {
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} { lappend found $box }
        }
    }
    return $found
}

proc is_vertical {box} { return [expr {[$box getDX] < [$box getDY]}] }

proc crossing {lower upper} {
    lassign [expr {[is_vertical $upper] ? [list $upper $lower] : [list $lower $upper]}] column row
    set x [expr {([$column xMin] + [$column xMax]) / 2}]
    set y [expr {([$row yMin] + [$row yMax]) / 2}]
    if {$x < [$row xMin] || $x > [$row xMax] || $y < [$column yMin] || $y > [$column yMax]} { return {} }
    return [list $x $y [$column getDX] [$row getDY]]
}

# A template holds every via and via fill centred on one crossing whose vias climb without a gap
# from the lower layer to the upper, with their offsets from its centre.
proc via_template {net_name lower upper} {
    set swires [[[ord::get_db_block] findNet $net_name] getSWires]
    foreach strap [supply_shapes $net_name $upper] {
        foreach cross [supply_shapes $net_name $lower] {
            if {[is_vertical $strap] == [is_vertical $cross]} continue
            set spot [crossing $cross $strap]
            if {$spot eq {}} continue
            lassign $spot x y column_width row_width
            set parts {}
            foreach swire $swires {
                foreach box [$swire getWires] {
                    if {abs(([$box xMin] + [$box xMax]) / 2 - $x) > 2 || abs(([$box yMin] + [$box yMax]) / 2 - $y) > 2} continue
                    if {[$box isVia]} {
                        set via [$box getBlockVia]
                        if {$via eq "NULL"} { set via [$box getTechVia] }
                        lassign [$box getViaXY] via_x via_y
                        lappend parts [list via $via [expr {$via_x - $x}] [expr {$via_y - $y}]]
                    } elseif {[$box getWireShapeType] eq "DRCFILL"} {
                        lappend parts [list fill [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
                            [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
                    }
                }
            }
            set reached $lower
            foreach part $parts {
                foreach step $parts {
                    if {[lindex $step 0] eq "via" && [[[lindex $step 1] getBottomLayer] getName] eq $reached} {
                        set reached [[[lindex $step 1] getTopLayer] getName]
                    }
                }
            }
            if {$reached eq $upper} { return [list $column_width $row_width $parts] }
        }
    }
    error "no $lower to $upper via stack on $net_name to copy"
}

# Vias at every crossing of the strap with the net's shapes on the other layer. Crossings whose
# widths differ from the template's are counted and left.
proc join_strap {net_name strap other_layer template} {
    lassign $template column_width row_width parts
    set swire [lindex [[[ord::get_db_block] findNet $net_name] getSWires] 0]
    set placed 0
    set skipped 0
    foreach other [supply_shapes $net_name $other_layer] {
        set spot [crossing $other $strap]
        if {$spot eq {}} continue
        lassign $spot x y width height
        if {$width != $column_width || $height != $row_width} {
            incr skipped
            continue
        }
        foreach part $parts {
            if {[lindex $part 0] eq "via"} {
                lassign $part kind via dx dy
                odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
            } else {
                lassign $part kind layer x1 y1 x2 y2
                odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] DRCFILL
            }
        }
        incr placed
    }
    return [list $placed $skipped]
}

set templates [dict create]
foreach net_name {VDD VSS} {
    dict set templates $net_name rails [via_template $net_name M2 M5]
    dict set templates $net_name M6 [via_template $net_name M5 M6]
}

proc add_m5_strap {net_name left bottom right top} {
    global templates
    set block [ord::get_db_block]
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set strap [odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] $left $bottom $right $top STRIPE]
    lassign [join_strap $net_name $strap M2 [dict get $templates $net_name rails]] rails rails_skipped
    lassign [join_strap $net_name $strap M6 [dict get $templates $net_name M6]] straps straps_skipped
    set dbu [$block getDbUnitsPerMicron]
    if {$rails == 0 || $straps == 0} {
        error [format "added M5 strap of %s at x = %.3f um, y = %.3f to %.3f um is not joined" $net_name \
            [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}]]
    }
    return [list $rails $straps [expr {$rails_skipped + $straps_skipped}]]
}

# A new strap must keep a track's clearance from every M5 strap that was there before its group.
proc m5_boxes {} {
    set boxes {}
    foreach net_name {VDD VSS} {
        foreach box [supply_shapes $net_name M5] { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    return $boxes
}

proc clear_of {boxes left bottom right top clearance} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$y2 <= $bottom || $y1 >= $top} continue
        if {$right > $x1 - $clearance && $left < $x2 + $clearance} { return 0 }
    }
    return 1
}

set width [expr {round($pdn(m5_width) * $dbu)}]
set clearance [expr {round(($pdn(m5_width) + $pdn(m5_spacing)) * $dbu)}]
set strap_report {}

# Half-way pairs over the rows

# Each core strap that runs the core's height gets a twin half a pitch to its east, cut back to
# pdn(m5_macro_clearance) from every macro. Pieces shorter than the M6 pitch, which could miss an M6
# strap, are left out.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    lappend macro_boxes [$inst getBBox]
}
set margin [expr {round($pdn(m5_macro_clearance) * $dbu)}]
set half_pitch [expr {round($pdn(m5_pitch) * $dbu / 2)}]
set shortest [expr {round($pdn(m6_pitch) * $dbu)}]
set core_box [$block getCoreArea]
set twins 0
set before [m5_boxes]
foreach net_name {VDD VSS} {
    foreach box [supply_shapes $net_name M5] {
        if {[$box getDY] < 0.9 * [$core_box dy]} continue
        set left [expr {[$box xMin] + $half_pitch}]
        set right [expr {$left + $width}]
        if {$right > [$core_box xMax]} continue
        set pieces [list [list [$box yMin] [$box yMax]]]
        foreach macro $macro_boxes {
            if {$right <= [$macro xMin] - $margin || $left >= [$macro xMax] + $margin} continue
            set low [expr {[$macro yMin] - $margin}]
            set high [expr {[$macro yMax] + $margin}]
            set kept {}
            foreach piece $pieces {
                lassign $piece from to
                if {$to <= $low || $from >= $high} {
                    lappend kept $piece
                    continue
                }
                if {$from < $low} { lappend kept [list $from $low] }
                if {$to > $high} { lappend kept [list $high $to] }
            }
            set pieces $kept
        }
        foreach piece $pieces {
            lassign $piece from to
            if {$to - $from < $shortest || ![clear_of $before $left $from $right $to $clearance]} continue
            add_m5_strap $net_name $left $from $right $to
            incr twins
        }
    }
}
if {$twins == 0} { error "no half-way M5 straps added" }
lappend strap_report "Half-way M5 straps: $twins pieces, [format %.2f $pdn(m5_macro_clearance)] um clear of the macros"

# Residual channel

set columns [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
}
if {[dict size $columns] != 2} { error "expected two residual columns, found [dict size $columns]" }
lassign [lsort -integer [dict keys $columns]] west_x channel_right
set slices [concat {*}[dict values $columns]]
set channel_left [lindex [lsort -integer -index 2 [dict get $columns $west_x]] end 2]
set channel_bottom [lindex [lsort -integer -index 0 $slices] 0 0]
set channel_top [lindex [lsort -integer -index 1 $slices] end 1]

set rows_left $channel_right
set rows_right $channel_left
foreach box [supply_shapes VDD M2] {
    if {[$box xMin] < $channel_left || [$box xMax] > $channel_right} continue
    set rows_left [expr {min($rows_left, [$box xMin])}]
    set rows_right [expr {max($rows_right, [$box xMax])}]
}
if {$rows_left >= $rows_right} { error "no rails in the residual channel" }

# Channel straps keep the core grid's phase at the residual grid's pitch, where no other M5 runs.
set vdd_first [lindex [lsort -integer [lmap box [supply_shapes VDD M5] {$box xMin}]] 0]
set vss_first [lindex [lsort -integer [lmap box [supply_shapes VSS M5] {$box xMin}]] 0]
set added 0
set before [m5_boxes]
for {set x $vdd_first} {$x < $channel_right} {incr x [expr {round($pdn(residual_m5_pitch) * $dbu)}]} {
    foreach {net_name left} [list VDD $x VSS [expr {$x + $vss_first - $vdd_first}]] {
        set right [expr {$left + $width}]
        if {$left < $rows_left || $right > $rows_right} continue
        if {![clear_of $before $left $channel_bottom $right $channel_top $clearance]} continue
        lassign [add_m5_strap $net_name $left $channel_bottom $right $channel_top] rails straps skipped
        lappend strap_report [format "Channel M5 of %s at x = %.3f um: %d rail stacks, %d M6 vias, %d crossings of another width" \
            $net_name [expr {$left / double($dbu)}] $rails $straps $skipped]
        incr added
    }
}
if {$added == 0} { error "no channel straps added" }
lappend strap_report [format "Residual channel: %d M5 straps over x = %.3f to %.3f um" $added \
    [expr {$rows_left / double($dbu)}] [expr {$rows_right / double($dbu)}]]

# Strap share

# A track counts as taken when a minimum-width wire on it would come closer to a strap than the
# layer's spacing.
set core [$block getCoreArea]
set report [open $build/pdn/pdn.rpt w]
foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set straps {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {$horizontal} {
                    lappend straps [list [$box yMin] [$box yMax]]
                } else {
                    lappend straps [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set low [expr {$horizontal ? [$core yMin] : [$core xMin]}]
    set high [expr {$horizontal ? [$core yMax] : [$core xMax]}]
    set total 0
    set taken 0
    foreach track $tracks {
        if {$track < $low || $track > $high} continue
        incr total
        foreach strap [lsort -unique $straps] {
            lassign $strap from to
            if {$track > $from - $reach && $track < $to + $reach} {
                incr taken
                break
            }
        }
    }
    if {$total == 0} { error "no $layer_name tracks over the core" }
    set share [expr {double($taken) / $total}]
    puts $report [format "%s straps take %d of %d tracks (%.1f%%)" $layer_name $taken $total [expr {100 * $share}]]
    if {$share > $pdn(max_track_share)} {
        close $report
        error [format "%s straps take %.1f%% of the tracks, over %.0f%%" $layer_name [expr {100 * $share}] \
            [expr {100 * $pdn(max_track_share)}]]
    }
}

# Feed points

# One point per net in each tile of about feed_tile um, on the M7 strap of that net nearest a target.
# The first tile column ends at the west edge of the east residual column and takes the west residual
# column's centre as its target, the second the east column's centre. The other columns are cut
# evenly and aim at their centres unless pdn(feed_x) gives a target.
set m7 [[ord::get_db_tech] findLayer M7]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set residual_columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    dict set residual_columns [$box xMin] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set residual_columns [lsort -real -index 0 [dict values $residual_columns]]
if {[llength $residual_columns] != 2} { error "expected two residual columns, found [llength $residual_columns]" }
set first_edge [lindex $residual_columns 1 0]
set feed_columns [expr {int(ceil(($core_right - $first_edge) / $pdn(feed_tile)))}]
set tile_w [expr {($core_right - $first_edge) / $feed_columns}]
set bounds [list $core_x $first_edge]
for {set column 1} {$column <= $feed_columns} {incr column} {
    lappend bounds [expr {$first_edge + $column * $tile_w}]
}
set targets {}
for {set column 0} {$column < [llength $bounds] - 1} {incr column} {
    set low [lindex $bounds $column]
    set high [lindex $bounds [expr {$column + 1}]]
    if {$column < 2} {
        lassign [lindex $residual_columns $column] left right
        lappend targets [list $low $high [expr {($left + $right) / 2}]]
    } elseif {[dict exists $pdn(feed_x) $column]} {
        lappend targets [list $low $high [dict get $pdn(feed_x) $column]]
    } else {
        lappend targets [list $low $high [expr {($low + $high) / 2}]]
    }
}
set rows [expr {int(ceil([$core dy] / double($dbu) / $pdn(feed_tile)))}]
set tile_h [expr {[$core dy] / double($dbu) / $rows}]
set feeds {}
foreach net_name {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m7} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {![llength $straps]} { error "$net_name has no M7 straps" }
    set points {}
    foreach target $targets {
        lassign $target low high x
        for {set row 0} {$row < $rows} {incr row} {
            set y [expr {$core_y + ($row + 0.5) * $tile_h}]
            set best ""
            foreach strap $straps {
                lassign $strap strap_x bottom top
                if {$y < $bottom || $y > $top || $strap_x < $low || $strap_x > $high} continue
                if {$best eq "" || abs($strap_x - $x) < abs([lindex $best 0] - $x)} { set best $strap }
            }
            if {$best eq ""} {
                error "no $net_name strap on M7 in the tile at [format {%.1f-%.1f, %.1f} $low $high $y]"
            }
            lappend points [format {["M7", %.3f, %.3f]} [lindex $best 0] $y]
        }
    }
    dict set feeds $net_name $points
    puts $report "$net_name: [llength $points] feed points on M7, [llength $targets] x $rows tiles, first tile column ending at [format %.2f $first_edge] um, then [format {%.2f x %.2f} $tile_w $tile_h] um"
}
foreach line $strap_report { puts $report $line }
close $report

set json [open $build/pdn/feed_points.json w]
puts $json "\{"
puts $json "  \"VDD\": \[[join [dict get $feeds VDD] {, }]\],"
puts $json "  \"VSS\": \[[join [dict get $feeds VSS] {, }]\]"
puts $json "\}"
close $json

set toml [open $build/pdn/power_sources.toml w]
puts $toml "# Feed points of the supply nets for the static drop, one per net on M7 in each tile of about"
puts $toml "# $pdn(feed_tile) x $pdn(feed_tile) um. Generated by flow/pdn.tcl, and copied into signoff/ by make power-sources."
puts $toml "\[power.sources\]"
foreach net_name {VDD VSS} { puts $toml "$net_name = \[[join [dict get $feeds $net_name] {, }]\]" }
close $toml

# Results

write_db $build/pdn/$design.odb
write_def $build/pdn/$design.def
