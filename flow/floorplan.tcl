# Floorplan: outline, rows, tracks, macros, channel blockages, pin keepouts, taps and pins

source flow/settings.tcl

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] { read_lef $lef }
foreach lib [concat $kit(libs_slow) $kit(macro_libs)] { read_liberty $lib }
read_verilog $build/synth/$design.v
link_design $design
set ::flow_scan_timing 1
read_sdc $func_sdc
source $kit(rc)

# Outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set instance_area [expr {$instance_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set site_width [expr {[$site_master getWidth] / double($dbu)}]
if {$floorplan(core_width) eq ""} {
    set core_area [expr {$instance_area / $floorplan(utilization)}]
    set rows [expr {round(sqrt($core_area / $floorplan(aspect)) / $row_height)}]
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
} else {
    set core_width $floorplan(core_width)
    set core_height $floorplan(core_height)
}
set margin $floorplan(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit(tracks)
puts [format "floorplan: instances %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $instance_area $core_width $core_height [expr {100.0 * $instance_area / $core_width / $core_height}]]

# Macros

source flow/macros.tcl

# Channel blockages

# Facing macro columns closer than max_channel get a soft blockage over the gap, so the placer keeps
# logic out while repair can still drop hold buffers there.
set max_channel [expr {round($macros(max_channel) * $dbu)}]
set channels {}
foreach left [$block getInsts] {
    if {![[$left getMaster] isBlock]} continue
    set a [$left getBBox]
    foreach right [$block getInsts] {
        if {![[$right getMaster] isBlock]} continue
        set b [$right getBBox]
        set gap [expr {[$b xMin] - [$a xMax]}]
        set bottom [expr {max([$a yMin], [$b yMin])}]
        set top [expr {min([$a yMax], [$b yMax])}]
        if {$gap > 0 && $gap <= $max_channel && $top > $bottom} {
            dict lappend channels [list [$a xMax] [$b xMin]] $bottom $top
        }
    }
}
set channel_boxes {}
dict for {span ends} $channels {
    lassign $span left right
    set box [list $left [tcl::mathfunc::min {*}$ends] $right [tcl::mathfunc::max {*}$ends]]
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
    lappend channel_boxes $box
}
puts "floorplan: [dict size $channels] channel blockages"

# Pin keepouts

# A hard blockage along every macro face with signal pins, where no channel blockage lies. Repair
# buffers and the drivers of nets that cross a block otherwise crowd against the pins, and their
# vias to M6 leave the router shorts at the pin face that it cannot move. Faces of a stack are
# merged across the stack gap.
set keepout_width [expr {round($macros(pin_keepout) * $dbu)}]
set stack_gap [expr {round($macros(stack_gap) * $dbu)}]
set faces {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] <= [$box xMin]} { set west 1 }
        if {[$pin xMax] >= [$box xMax]} { set east 1 }
    }
    set height [list [$box yMin] [$box yMax]]
    if {$west} { dict lappend faces [list [expr {[$box xMin] - $keepout_width}] [$box xMin]] $height }
    if {$east} { dict lappend faces [list [$box xMax] [expr {[$box xMax] + $keepout_width}]] $height }
}

set keepouts {}
dict for {span ranges} $faces {
    lassign $span left right
    set merged {}
    foreach range [lsort -integer -index 0 $ranges] {
        lassign $range bottom top
        if {[llength $merged] && $bottom - [lindex $merged end 1] <= $stack_gap} {
            lset merged end 1 [expr {max([lindex $merged end 1], $top)}]
        } else {
            lappend merged $range
        }
    }

    # Parts of the face that a channel blockage already covers are left to it.
    foreach box $channel_boxes {
        lassign $box channel_left channel_bottom channel_right channel_top
        if {$channel_right <= $left || $channel_left >= $right} continue
        set remaining {}
        foreach range $merged {
            lassign $range bottom top
            if {$channel_bottom > $bottom} { lappend remaining [list $bottom [expr {min($top, $channel_bottom)}]] }
            if {$channel_top < $top} { lappend remaining [list [expr {max($bottom, $channel_top)}] $top] }
        }
        set merged $remaining
    }

    foreach range $merged {
        lassign $range bottom top
        if {$top - $bottom < $keepout_width} continue
        odb::dbBlockage_create $block $left $bottom $right $top
        lappend keepouts [list $left $bottom $right $top]
    }
}
puts "floorplan: [llength $keepouts] pin keepouts of $macros(pin_keepout) um"

# Rows are cut at the keepouts before the taps go in, since the legalizer refuses fixed end caps
# and taps under a hard blockage.
foreach keepout $keepouts {
    lassign $keepout left bottom right top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMin] >= $right || [$box xMax] <= $left} continue
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set step [$row getSpacing]
        lassign [$row getOrigin] x y
        set row_right [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($left - $x) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $step
        }
        set east_x [expr {$x + (($right - $x + $step - 1) / $step) * $step}]
        set east_sites [expr {($row_right - $east_x) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $step
        }
    }
}

# Taps

tapcell -distance $taps(distance) -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $taps(halo) -halo_width_y $taps(halo)

# Pins

# Intake on the west edge, descriptor on the east edge, AXI and scan above the middle, clocks and
# resets at the centre of the north edge.
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set middle_west [expr {[$core xMin] / double($dbu) + $desc_column + $desc_width}]
set middle_east [expr {[$core xMax] / double($dbu) - $desc_column - $desc_width}]
set clock_west [expr {$centre - $pins(clock_window) / 2}]
set clock_east [expr {$centre + $pins(clock_window) / 2}]

set_io_pin_constraint -pin_names [get_ports in_*] -region left:*
set_io_pin_constraint -pin_names [get_ports out_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {core_clk axi_clk scan_clk core_rst_n axi_rst_n}] \
    -region top:$clock_west-$clock_east
set_io_pin_constraint -pin_names [get_ports {s_axi_* scan_in* scan_out* scan_en scan_mode}] \
    -region top:$middle_west-$middle_east
place_pins -hor_layers $pins(horizontal_layers) -ver_layers $pins(vertical_layers)

# Results

write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
