# Floorplan: outline, rows, tracks, macros, taps, channel blockages and pins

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

# Taps

tapcell -distance $taps(distance) -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $taps(halo) -halo_width_y $taps(halo)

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
dict for {span ends} $channels {
    lassign $span left right
    set blockage [odb::dbBlockage_create $block $left [tcl::mathfunc::min {*}$ends] $right [tcl::mathfunc::max {*}$ends]]
    $blockage setSoft
}
puts "floorplan: [dict size $channels] channel blockages"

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
