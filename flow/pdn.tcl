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

# Macro grid

# The macros' supply stripes run across them on M4; the core's M5 straps drop onto them.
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

# One point per net in each tile of about feed_tile um, on the M7 strap of that net nearest the
# tile's centre, for the static drop analysis.
set m7 [[ord::get_db_tech] findLayer M7]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set columns [expr {int(ceil([$core dx] / double($dbu) / $pdn(feed_tile)))}]
set rows [expr {int(ceil([$core dy] / double($dbu) / $pdn(feed_tile)))}]
set tile_w [expr {[$core dx] / double($dbu) / $columns}]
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
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set x [expr {$core_x + ($column + 0.5) * $tile_w}]
            set y [expr {$core_y + ($row + 0.5) * $tile_h}]
            set best ""
            foreach strap $straps {
                lassign $strap strap_x bottom top
                if {$y < $bottom || $y > $top} continue
                if {$best eq "" || abs($strap_x - $x) < abs([lindex $best 0] - $x)} { set best $strap }
            }
            if {$best eq "" || abs([lindex $best 0] - $x) > $tile_w / 2} {
                error "no $net_name strap on M7 in the tile at [format {%.1f %.1f} $x $y]"
            }
            lappend points [format {["M7", %.3f, %.3f]} [lindex $best 0] $y]
        }
    }
    dict set feeds $net_name $points
    puts $report "$net_name: [llength $points] feed points on M7, $columns x $rows tiles of [format {%.2f x %.2f} $tile_w $tile_h] um"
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
