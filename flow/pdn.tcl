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

# Strap share

# A track counts as taken when a minimum-width wire on it would come closer to a strap than the
# layer's spacing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
