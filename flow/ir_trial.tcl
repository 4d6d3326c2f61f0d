# Static drop trial: grid variants on a copy of the final layout, solved with sign-off's loads

source flow/settings.tcl

# Variants: a dense M5 in the residual channel, b M6 every 4.32 um and M7 every 7.2 um, c both,
# d a with b west of x = 50 um, e a with the M7 of b alone, g c with every other new M6 strap left out
# over the macro blocks of banks 2 and 3, where M6 is the only horizontal routing layer, h e with the
# core M5 every 2.7 um, i a with the core M5 every 2.7 um, j i with the added M5 kept 1 um clear of the macros
set variant $::env(IR_VARIANT)
set signoff_run $::env(IR_SIGNOFF)
set out $::env(IR_OUT)
if {$variant ni {base a b c d e g h i j}} { error "unknown variant $variant (base, a, b, c, d, e, g, h, i or j)" }
file mkdir $out

read_lef $kit(tech_lef)
foreach lef [concat $kit(cell_lefs) $kit(macro_lefs)] { read_lef $lef }
read_db $build/final/$design.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set report [open $out/ir_trial.rpt w]
puts $report "variant $variant, layout $build/final/$design.odb, loads $signoff_run/power/instances.tsv"

proc um {value} { return [format %.3f [expr {$value / double($::dbu)}]] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Layer resistances

# The tech LEF carries none. The kit gives kohm per um of minimum width for metals and kohm a cut
# for vias, and the solver takes ohm per square and ohm a cut.
set rc [open $kit(rc)]
foreach line [split [read $rc] \n] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name value]} {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {1000.0 * $value * [$layer getWidth] / $dbu}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name value]} {
        [$tech findLayer $name] setResistance [expr {1000.0 * $value}]
    } elseif {[string trim $line] ne "" && ![string match "set_wire_rc *" $line]} {
        error "unparsed line in $kit(rc): $line"
    }
}
close $rc

# Supply shapes

# The grid's pins on M7 would feed the net along every strap, so they go and the feed points
# alone feed it.
foreach net_name {VDD VSS} {
    foreach port [[$block findNet $net_name] getBTerms] {
        foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    }
}

proc via_layers {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc shapes {net_name layer_name} {
    set found {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} { lappend found $box }
        }
    }
    return $found
}

proc vias {net_name layer_name} {
    set found {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && $layer_name in [via_layers $box]} { lappend found $box }
        }
    }
    return $found
}

proc vertical {box} { return [expr {[$box getDX] < [$box getDY]}] }

# Shapes are never destroyed one by one, since the database may then move others under their
# handles. A net's supply wiring is saved, destroyed whole and restored less what goes.
proc renew {net_name} {
    set net [$::block findNet $net_name]
    set items {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                lassign [$box getViaXY] x y
                lappend items [list via $via $x $y {} {} [$box getWireShapeType]]
            } else {
                lappend items [list rect [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [$box getWireShapeType]]
            }
        }
    }
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    dict set ::kept $net_name $items
    return [odb::dbSWire_create $net ROUTED]
}

proc restore {swire item} {
    lassign $item kind what x1 y1 x2 y2 type
    if {$kind eq "via"} {
        odb::dbSBox_create $swire $what $x1 $y1 $type
    } else {
        odb::dbSBox_create $swire $what $x1 $y1 $x2 $y2 $type
    }
}

# Via templates

# Each template is taken from one crossing of the final grid: every via (and the M3 fill of the
# stacked via) centred there, with its offset from the centre of the crossing.
proc template {net_name lower upper} {
    foreach strap [shapes $net_name $upper] {
        foreach cross [shapes $net_name $lower] {
            if {[vertical $strap] == [vertical $cross]} continue
            lassign [expr {[vertical $strap] ? [list $strap $cross] : [list $cross $strap]}] column row
            set x [expr {([$column xMin] + [$column xMax]) / 2}]
            set y [expr {([$row yMin] + [$row yMax]) / 2}]
            if {$x < [$row xMin] || $x > [$row xMax] || $y < [$column yMin] || $y > [$column yMax]} continue
            set parts {}
            foreach swire [[$::block findNet $net_name] getSWires] {
                foreach box [$swire getWires] {
                    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {abs($cx - $x) > 2 || abs($cy - $y) > 2} continue
                    if {[$box isVia]} {
                        set via [$box getBlockVia]
                        if {$via eq "NULL"} { set via [$box getTechVia] }
                        lassign [$box getViaXY] vx vy
                        lappend parts [list via $via [expr {$vx - $x}] [expr {$vy - $y}]]
                    } elseif {[$box getWireShapeType] eq "DRCFILL"} {
                        lappend parts [list fill [$box getTechLayer] [expr {[$box xMin] - $x}] \
                            [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
                    }
                }
            }
            # A crossing counts only where its vias climb without a gap from the lower layer to the upper.
            set layer_name $lower
            foreach part $parts {
                foreach step $parts {
                    if {[lindex $step 0] eq "via" && [[[lindex $step 1] getBottomLayer] getName] eq $layer_name} {
                        set layer_name [[[lindex $step 1] getTopLayer] getName]
                    }
                }
            }
            if {$layer_name eq $upper} {
                return [dict create parts $parts column_width [$column getDX] row_width [$row getDY] \
                    names [lmap part $parts { expr {[lindex $part 0] eq "via" ? [[lindex $part 1] getName] : "fill"} }]]
            }
        }
    }
    error "no $lower to $upper via on $net_name to copy"
}

proc place_template {swire template x y} {
    foreach part [dict get $template parts] {
        if {[lindex $part 0] eq "via"} {
            lassign $part kind via dx dy
            odb::dbSBox_create $swire $via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
        } else {
            lassign $part kind layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
                [expr {$y + $y2}] DRCFILL
        }
    }
}

# Vias at every crossing of the new shapes with the net's shapes on the other layer, where the
# widths match the template. Returns the count placed and the count skipped for width.
proc join_layers {net_name new_shapes other_layer template} {
    set swire [lindex [[$::block findNet $net_name] getSWires] 0]
    set placed 0
    set skipped 0
    foreach other [shapes $net_name $other_layer] {
        foreach new $new_shapes {
            if {[vertical $new] == [vertical $other]} continue
            lassign [expr {[vertical $new] ? [list $new $other] : [list $other $new]}] column row
            set x [expr {([$column xMin] + [$column xMax]) / 2}]
            set y [expr {([$row yMin] + [$row yMax]) / 2}]
            if {$x < [$row xMin] || $x > [$row xMax] || $y < [$column yMin] || $y > [$column yMax]} continue
            if {[$column getDX] != [dict get $template column_width] || [$row getDY] != [dict get $template row_width]} {
                incr skipped
                continue
            }
            place_template $swire $template $x $y
            incr placed
        }
    }
    return [list $placed $skipped]
}

proc add_strap {net_name layer_name x1 y1 x2 y2} {
    set swire [lindex [[$::block findNet $net_name] getSWires] 0]
    return [odb::dbSBox_create $swire [$::tech findLayer $layer_name] $x1 $y1 $x2 $y2 STRIPE]
}

# Strap centres at a new pitch from the first strap of the final grid, on tracks where the grid
# script snaps them (M7)
proc strap_centres {net_name layer_name pitch low high snap} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set first ""
    foreach box [shapes $net_name $layer_name] {
        set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {$first eq "" || $centre < $first} { set first $centre }
    }
    set centres {}
    for {set centre $first} {$centre <= $high} {set centre [expr {$centre + [dbu $pitch]}]} {
        if {$centre < $low} continue
        if {!$snap} {
            lappend centres $centre
            continue
        }
        set best [lindex $tracks 0]
        foreach track $tracks { if {abs($track - $centre) < abs($best - $centre)} { set best $track } }
        lappend centres $best
    }
    return $centres
}

set templates [dict create]
foreach net_name {VDD VSS} {
    dict set templates $net_name rails [template $net_name M2 M5]
    dict set templates $net_name m5m6 [template $net_name M5 M6]
    dict set templates $net_name m6m7 [template $net_name M6 M7]
    dict for {name template} [dict get $templates $net_name] {
        puts $report "$net_name $name template: [dict get $template names]"
    }
}

# Check of the crossing rule on the final grid

foreach net_name {VDD VSS} {
    set existing [llength [lsearch -all -inline -regexp [lmap box [vias $net_name M6] {via_layers $box}] {M5 M6}]]
    set found 0
    foreach box [shapes $net_name M6] {
        foreach column [shapes $net_name M5] {
            set x [expr {([$column xMin] + [$column xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$column yMin] && $y <= [$column yMax]} { incr found }
        }
    }
    puts $report "$net_name final grid: $found M5-M6 crossings, $existing M5-M6 vias"
}

# Residual columns and the channel between them

set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    dict lappend columns [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
}
if {[dict size $columns] != 2} { error "expected two residual columns, found [dict size $columns]" }
lassign [lsort -integer [dict keys $columns]] west_x east_x
set channel_left [lindex [lsort -integer -index 2 [dict get $columns $west_x]] end 2]
set channel_right $east_x
set channel_bottom [lindex [lsort -integer -index 0 [concat {*}[dict values $columns]]] 0 0]
set channel_top [lindex [lsort -integer -index 1 [concat {*}[dict values $columns]]] end 1]
puts $report "channel x [um $channel_left] to [um $channel_right], y [um $channel_bottom] to [um $channel_top]"

# Dense M5 in the channel (a, c, d, e)

# Straps go at the residual grid's pitch on the core grid's phase, over the rows of the channel
# (which start 1 um clear of the west column), and skip the places of the core straps already there.
if {$variant in {a c d e g h i j}} {
    set rows_left $channel_right
    set rows_right $channel_left
    foreach box [shapes VDD M2] {
        if {[$box xMin] < $channel_left || [$box xMax] > $channel_right} continue
        set rows_left [expr {min($rows_left, [$box xMin])}]
        set rows_right [expr {max($rows_right, [$box xMax])}]
    }
    if {$rows_left >= $rows_right} { error "no rails in the channel" }
    set width [dbu $pdn(m5_width)]
    set pair [dbu [expr {$pdn(m5_width) + $pdn(m5_spacing)}]]
    set taken {}
    foreach net_name {VDD VSS} {
        foreach box [shapes $net_name M5] {
            if {[$box xMax] > $channel_left && [$box xMin] < $channel_right} { lappend taken [$box xMin] [$box xMax] }
        }
    }
    set vdd_first [lindex [lsort -integer [lmap box [shapes VDD M5] {$box xMin}]] 0]
    set vss_first [lindex [lsort -integer [lmap box [shapes VSS M5] {$box xMin}]] 0]
    set added 0
    for {set x $vdd_first} {$x < $channel_right} {incr x [dbu $pdn(residual_m5_pitch)]} {
        foreach {net_name left} [list VDD $x VSS [expr {$x + $vss_first - $vdd_first}]] {
            set right [expr {$left + $width}]
            if {$left < $rows_left || $right > $rows_right} continue
            set clash 0
            foreach {low high} $taken { if {$right > $low - $pair && $left < $high + $pair} { set clash 1 } }
            if {$clash} continue
            set strap [add_strap $net_name M5 $left $channel_bottom $right $channel_top]
            lassign [join_layers $net_name [list $strap] M2 [dict get $templates $net_name rails]] rails skipped_rails
            lassign [join_layers $net_name [list $strap] M6 [dict get $templates $net_name m5m6]] m6 skipped_m6
            puts $report "channel M5 $net_name at x [um $left]: $rails rail stacks, $m6 M6 vias, skipped $skipped_rails, $skipped_m6"
            incr added
        }
    }
    puts $report "channel M5: $added straps added over the rows from x [um $rows_left] to [um $rows_right]"
}

# Denser M6 and M7 (b and c over the core, d west of x = 50 um), or M7 alone over the core (e)

# New straps repeat from the first strap of each net in the final grid, so the pairs keep their
# spacing. In d the new M6 and the old M6 east of the region
# both run across the first old M7 pair east of x = 50 um, which joins them. Without that bridge the
# bank 0 lists lose the M6 path from the feed column at x = 43 um and read near 5%.
if {$variant in {b c d e g h}} {
    set dense_m6 [expr {$variant ni {e h}}]
    set m6_pitch 4.32
    set m7_pitch 7.2
    set m6_half [dbu [expr {$pdn(m6_width) / 2}]]
    set m7_half [dbu [expr {$pdn(m7_width) / 2}]]
    set m6_clear [dbu [expr {$pdn(m6_width) + $pdn(m6_spacing)}]]
    if {$variant eq "d"} {
        set bridge {}
        foreach net_name {VDD VSS} {
            foreach box [shapes $net_name M7] {
                if {[$box xMin] >= [dbu 50.0]} { lappend bridge [list [$box xMin] [$box xMax]] }
            }
        }
        lassign [lsort -integer -index 0 $bridge] first second
        set bridge_left [lindex $first 0]
        set bridge_right [lindex $second 1]
        set west_end [expr {$bridge_right + [dbu 0.1]}]
        set east_start [expr {$bridge_left - [dbu 0.1]}]
        set m7_limit [expr {$bridge_left - [dbu 1.0]}]
    } else {
        set west_end [$core xMax]
        set east_start [expr {[$core xMax] + 1}]
        set m7_limit [$core xMax]
    }
    if {$variant eq "g"} {
        set spans {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getBBox] xMin] < [dbu 200.0]} continue
            lappend spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
        }
        set gaps {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span left right
            if {[llength $gaps] && $left <= [lindex $gaps end 1] + [dbu 1.0]} {
                lset gaps end 1 [expr {max($right, [lindex $gaps end 1])}]
            } else {
                lappend gaps [list $left $right]
            }
        }
        puts $report "every other new M6 strap leaves out x [join [lmap gap $gaps {format {%s to %s} [um [lindex $gap 0]] [um [lindex $gap 1]]}] {, }]"
    }
    set centres {}
    foreach net_name {VDD VSS} {
        dict set centres $net_name M6 [strap_centres $net_name M6 $m6_pitch [$core yMin] [$core yMax] 0]
        dict set centres $net_name M7 [strap_centres $net_name M7 $m7_pitch [$core xMin] $m7_limit 1]
    }

    # Old straps and their vias west of the bridge go, and old M6 straps are cut back to it. One that
    # would meet a new strap of the other net under the bridge stops short of it instead.
    foreach net_name {VDD VSS} {
        set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
        set swire [renew $net_name]
        foreach item [dict get $::kept $net_name] {
            lassign $item kind what x1 y1 x2 y2 type
            if {$kind eq "via"} {
                set layers [list [[$what getBottomLayer] getName] [[$what getTopLayer] getName]]
                if {$x1 < $east_start && ($layers eq {M6 M7} || ($dense_m6 && "M6" in $layers))} continue
            } elseif {$dense_m6 && [$what getName] eq "M6" && $x1 < $east_start} {
                if {$x2 <= $west_end} continue
                set start $east_start
                foreach y [dict get $centres $other M6] {
                    if {abs($y - ($y1 + $y2) / 2) < $m6_clear} { set start [expr {$west_end + [dbu 0.5]}] }
                }
                set item [list rect $what $start $y1 $x2 $y2 $type]
            } elseif {[$what getName] eq "M7" && $x2 < $east_start} {
                continue
            }
            restore $swire $item
        }
    }

    foreach net_name {VDD VSS} {
        set m6 {}
        if {$dense_m6} {
            set index 0
            foreach y [dict get $centres $net_name M6] {
                if {$variant eq "g" && $index % 2 == 1} {
                    set start [$core xMin]
                    foreach gap $gaps {
                        lappend m6 [add_strap $net_name M6 $start [expr {$y - $m6_half}] [lindex $gap 0] [expr {$y + $m6_half}]]
                        set start [lindex $gap 1]
                    }
                    lappend m6 [add_strap $net_name M6 $start [expr {$y - $m6_half}] $west_end [expr {$y + $m6_half}]]
                } else {
                    lappend m6 [add_strap $net_name M6 [$core xMin] [expr {$y - $m6_half}] $west_end [expr {$y + $m6_half}]]
                }
                incr index
            }
        }
        set m7 {}
        foreach x [dict get $centres $net_name M7] {
            if {$x + $m7_half > $m7_limit} continue
            lappend m7 [add_strap $net_name M7 [expr {$x - $m7_half}] [$core yMin] [expr {$x + $m7_half}] [$core yMax]]
        }
        if {$dense_m6} {
            lassign [join_layers $net_name $m6 M5 [dict get $templates $net_name m5m6]] m5_vias m5_skipped
            lassign [join_layers $net_name $m6 M7 [dict get $templates $net_name m6m7]] m7_vias m7_skipped
        } else {
            lassign {0 0} m5_vias m5_skipped
            lassign [join_layers $net_name $m7 M6 [dict get $templates $net_name m6m7]] m7_vias m7_skipped
        }
        puts $report "$net_name new grid west of x [um $west_end]: [llength $m6] M6 straps every $m6_pitch um, [llength $m7] M7 straps\
            every $m7_pitch um, $m5_vias M5-M6 vias ($m5_skipped skipped for width), $m7_vias M6-M7 vias ($m7_skipped skipped)"
    }
}

# Core M5 at half its pitch (h, i)

# A strap goes half-way between each pair of full-height core straps, over the whole core, where it
# meets no other M5 of either net, and is joined to the rails and to M6 at every crossing.
if {$variant in {h i j}} {
    set half [dbu [expr {$pdn(m5_pitch) / 2}]]
    set pair [dbu [expr {$pdn(m5_width) + $pdn(m5_spacing)}]]
    set taken {}
    foreach net_name {VDD VSS} {
        foreach box [shapes $net_name M5] { lappend taken [$box xMin] [$box xMax] }
    }
    foreach net_name {VDD VSS} {
        set added {}
        foreach box [shapes $net_name M5] {
            if {[$box yMin] > [$core yMin] + [dbu 1.0] || [$box yMax] < [$core yMax] - [dbu 1.0]} continue
            set left [expr {[$box xMin] + $half}]
            set right [expr {[$box xMax] + $half}]
            if {$right > [$core xMax]} continue
            set clash 0
            foreach {low high} $taken { if {$right > $low - $pair && $left < $high + $pair} { set clash 1 } }
            if {$clash} continue
            set spans [list [list [$box yMin] [$box yMax]]]
            if {$variant eq "j"} {
                foreach inst [$block getInsts] {
                    if {[[$inst getMaster] getType] ne "BLOCK"} continue
                    set bbox [$inst getBBox]
                    if {$right <= [$bbox xMin] - [dbu 1.0] || $left >= [$bbox xMax] + [dbu 1.0]} continue
                    set low [expr {[$bbox yMin] - [dbu 1.0]}]
                    set high [expr {[$bbox yMax] + [dbu 1.0]}]
                    set kept {}
                    foreach span $spans {
                        lassign $span from to
                        if {$to <= $low || $from >= $high} { lappend kept $span; continue }
                        if {$from < $low} { lappend kept [list $from $low] }
                        if {$to > $high} { lappend kept [list $high $to] }
                    }
                    set spans $kept
                }
            }
            foreach span $spans {
                lassign $span from to
                if {$to - $from < [dbu 5.0]} continue
                lappend added [add_strap $net_name M5 $left $from $right $to]
            }
        }
        lassign [join_layers $net_name $added M2 [dict get $templates $net_name rails]] rails skipped_rails
        lassign [join_layers $net_name $added M6 [dict get $templates $net_name m5m6]] m6 skipped_m6
        puts $report "$net_name core M5 at half pitch: [llength $added] straps, $rails rail stacks, $m6 M6 vias, skipped $skipped_rails, $skipped_m6"
    }
}

# Grid after the edits

foreach net_name {VDD VSS} {
    set counts [dict create]
    foreach layer_name {M5 M6 M7} { dict set counts $layer_name [llength [shapes $net_name $layer_name]] }
    foreach box [vias $net_name M6] { dict incr counts [join [via_layers $box] -] }
    puts $report "$net_name grid: [dict get $counts M5] M5, [dict get $counts M6] M6 and [dict get $counts M7] M7 shapes,\
        [dict get $counts M5-M6] M5-M6 and [dict get $counts M6-M7] M6-M7 vias"
}

# Strap share

# A track counts as taken when a minimum-width wire on it would come closer to a strap than the
# layer's spacing. Shares are over the core, west of x = 50 um and east of the bridge in d (x = 56 um),
# and for M5 over the channel.
proc share {layer_name low high} {
    set layer [$::tech findLayer $layer_name]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set straps {}
    foreach net_name {VDD VSS} {
        foreach box [shapes $net_name $layer_name] {
            if {[$box getWireShapeType] ne "STRIPE" || [$box xMax] < $low || [$box xMin] > $high} continue
            lappend straps [expr {$horizontal ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
        }
    }
    set straps [lsort -unique $straps]
    set grid [$::block findTrackGrid $layer]
    set total 0
    set taken 0
    if {$horizontal} {
        set tracks [$grid getGridY]
        set from [$::core yMin]
        set to [$::core yMax]
    } else {
        set tracks [$grid getGridX]
        set from $low
        set to $high
    }
    foreach track $tracks {
        if {$track < $from || $track > $to} continue
        incr total
        foreach strap $straps {
            lassign $strap first last
            if {$track > $first - $reach && $track < $last + $reach} {
                incr taken
                break
            }
        }
    }
    return [format "%d of %d tracks (%.1f%%)" $taken $total [expr {100.0 * $taken / $total}]]
}

foreach layer_name {M6 M7} {
    puts $report "$layer_name share: core [share $layer_name [$core xMin] [$core xMax]],\
        west of x 50 um [share $layer_name [$core xMin] [dbu 50.0]], east [share $layer_name [dbu 56.0] [$core xMax]]"
}
puts $report "M5 share in the channel: [share M5 $channel_left $channel_right]"

# Feed points

# A point that no longer lies on a strap of its net moves along its row to the nearest one, as the
# grid script would have placed it.
set supply 0.7
set sources_file signoff/$design.sources.toml
set handle [open $sources_file]
set points [dict create]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#.*)?$} $line] || [string trim $line] eq {[power.sources]}} continue
    if {![regexp {^(VDD|VSS) = \[(.*)\]$} $line -> net_name list]} { error "unparsed line in $sources_file: $line" }
    set count 0
    foreach {-> layer_name x y} [regexp -all -inline {\["(M\d)", ([-0-9.]+), ([-0-9.]+)\]} $list] {
        if {$layer_name ne "M7"} { error "feed point on $layer_name in $sources_file" }
        dict lappend points $net_name [list $x $y]
        incr count
    }
    if {$count == 0 || $count != [llength [regexp -all -inline {\[} $list]]} {
        error "unparsed feed points for $net_name in $sources_file"
    }
}
close $handle
foreach net_name {VDD VSS} {
    if {![dict exists $points $net_name]} { error "no feed points for $net_name in $sources_file" }
    set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set vsrc [open $out/$net_name.vsrc w]
    set moved 0
    set furthest 0.0
    foreach point [dict get $points $net_name] {
        lassign $point x y
        set best ""
        foreach box [shapes $net_name M7] {
            if {[dbu $y] < [$box yMin] || [dbu $y] > [$box yMax]} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax]} { set best $x; break }
            if {$best eq "" || abs($centre - $x) < abs($best - $x)} { set best $centre }
        }
        if {$best eq ""} { error "no $net_name strap on M7 at y $y" }
        if {$best != $x} {
            incr moved
            set furthest [expr {max($furthest, abs($best - $x))}]
        }
        puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $best $y $pdn(m7_width) $voltage]
    }
    close $vsrc
    puts $report [format "%s: %d feed points, %d moved to a strap, at most %.3f um" $net_name \
        [llength [dict get $points $net_name]] $moved $furthest]
}

# Loads

# Every instance is charged sign-off's power at the workload, and every macro the specification's
# full-rate figure on top.
set limits_file signoff/$design.limits.toml
set handle [open $limits_file]
set section ""
set macro_mw [dict create]
foreach line [split [read $handle] \n] {
    if {[regexp {^\[+([^]]+)\]+} $line -> section]} continue
    if {$section ne "power.macro_mw" || [regexp {^\s*(#.*)?$} $line]} continue
    if {![regexp {^(\S+) = ([0-9.]+)$} $line -> cell value]} { error "unparsed line in $limits_file: $line" }
    dict set macro_mw $cell $value
}
close $handle
foreach cell $kit(macros) {
    if {![dict exists $macro_mw $cell]} { error "$limits_file gives no full-rate power for $cell" }
}

set table $signoff_run/power/instances.tsv
set handle [open $table]
if {[gets $handle] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} { error "unexpected header in $table" }
set rows 0
set missing 0
set missing_w 0.0
set total_w 0.0
set macros_w 0.0
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} { error "unparsed line in $table: $line" }
    lassign $fields name cell internal switching leakage watts
    incr rows
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} {
        incr missing
        set missing_w [expr {$missing_w + $watts}]
        continue
    }
    if {[dict exists $macro_mw $cell]} {
        set watts [expr {$watts + [dict get $macro_mw $cell] / 1000.0}]
        set macros_w [expr {$macros_w + $watts}]
    }
    set total_w [expr {$total_w + $watts}]
    if {$watts > 0} { set_pdnsim_inst_power -inst [$inst getName] -power $watts }
}
close $handle
puts $report [format "loads: %d rows, %.2f mW in all, %.2f mW in macros, %d rows (%.3f mW) not in the layout" \
    $rows [expr {1000 * $total_w}] [expr {1000 * $macros_w}] $missing [expr {1000 * $missing_w}]]
# A table of another layout, or a cut one, would charge the wrong cells. Up to 0.1% of the rows or of
# the power may differ, for renamed fillers and taps.
if {$missing > 0.001 * $rows || $missing_w > 0.001 * $total_w} {
    close $report
    error "$missing of $rows instances of $table are not in the layout"
}
set instances [llength [$block getInsts]]
if {$rows - $missing < 0.999 * $instances} {
    close $report
    error "$table charges [expr {$rows - $missing}] of the layout's $instances instances"
}

# Solve

set kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    dict set kinds [string map {\\ {}} [$inst getName]] \
        [expr {[$master getName] eq "fakeregfile_128x64" ? "residual macro" : "other macro"}]
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.voltage.csv

    set handle [open $out/$net_name.voltage.csv]
    set header [split [gets $handle] ,]
    set columns [lmap field {Instance Layer {X location} {Y location} Voltage} { lsearch -exact $header $field }]
    if {-1 in $columns} { error "unexpected header in $out/$net_name.voltage.csv: $header" }
    set worst [dict create]
    set pin_count 0
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        lassign [lmap column $columns { lindex $fields $column }] name layer_name x y voltage
        if {![string is double -strict $voltage]} { error "unparsed line in $out/$net_name.voltage.csv: $line" }
        incr pin_count
        set name [string map {\\ {}} $name]
        set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
        set kind [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : "standard cell"}]
        foreach key [list all $kind] {
            if {![dict exists $worst $key] || $drop > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $drop $name $x $y]
            }
        }
    }
    close $handle
    if {$pin_count == 0} { error "no pins in $out/$net_name.voltage.csv" }
    foreach key {all "residual macro" "other macro" "standard cell"} {
        if {![dict exists $worst $key]} { error "no $key pins on $net_name" }
        lassign [dict get $worst $key] drop name x y
        puts $report [format "%s worst %-14s %.4f%% %.1f mV at %s (%s, %s)" $net_name $key \
            [expr {100 * $drop / $supply}] [expr {1000 * $drop}] $name $x $y]
    }
    flush $report
}
close $report
