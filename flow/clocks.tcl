# Clock arrivals at the registers: tree balance and the skew and insertion report

# {corner {pin seconds}} for the rising-edge registers of a clock, each pin midway between its
# early and late arrival. Macros and clock gates are left out, as the port budgets leave them out.
proc clock_arrivals {clock_name} {
    set clock [lindex [get_clocks $clock_name] 0]
    set rise [lindex [$clock waveform] 0]
    set head "($clock_name ^) r "
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        foreach scene [sta::scenes] {
            set corner [$scene name]
            with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
            set at [string first $head $text]
            if {$at < 0} continue
            if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                error "clock_arrivals: can't read the arrival at [get_full_name $pin]"
            }
            dict set found $corner [get_full_name $pin] [expr {($early + $late) / 2.0 - $rise}]
        }
    }
    if {![dict size $found]} { error "clock_arrivals: $clock_name reaches no register" }
    return $found
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_mean {clock_name corner} {
    return [mean [dict values [dict get [clock_arrivals $clock_name] $corner]]]
}

# Delay the root of a clock's tree until its mean arrival is within tolerance of the reference
# clock's, at the first corner. A clock that is already later is left as it is. The first buffer
# also unloads the root's driver, so the step is measured on the second, and the rest go in by
# that step, a few short of the gap each round.
proc balance_clock {clock_name reference_name buffer_cell tolerance} {
    set corner [[lindex [sta::scenes] 0] name]
    set target [clock_mean $reference_name $corner]
    set gap [expr {$target - [clock_mean $clock_name $corner]}]
    set added 0
    set step ""
    while {$gap > $tolerance} {
        puts [format "balance: %s %.1f ps before %s at %s" $clock_name $gap $reference_name $corner]
        set count [expr {$step eq "" ? 1 : max(1, int(0.8 * $gap / $step))}]
        for {set index 0} {$index < $count} {incr index} {
            # Each buffer goes right behind the mux, so the net is found again every time.
            set buffer [insert_buffer -net [root_net $clock_name] -buffer_cell $buffer_cell \
                -buffer_name ${clock_name}_balance -net_name ${clock_name}_delayed]
            $buffer setDoNotTouch 1
        }
        incr added $count
        if {$added > 100} { error "balance: $clock_name still $gap ps early after $added buffers" }
        estimate_parasitics -placement
        set previous $gap
        set gap [expr {$target - [clock_mean $clock_name $corner]}]
        if {$added > 1} { set step [expr {max(1.0, ($previous - $gap) / $count)}] }
    }
    if {$gap < -$tolerance} {
        puts [format "balance: %s is %.1f ps later than %s, left as it is" $clock_name [expr {-$gap}] $reference_name]
    }
    puts [format "balance: %d buffers at the root of %s, %.1f ps from %s" $added $clock_name $gap $reference_name]
}

# The net that the clock's tree hangs from: the output of the first cell behind the port that is no
# buffer (the clock mux), so that scan_clk, which shares the mux, passes the same delay. Without a
# mux it is the last net of the port's buffer chain.
proc root_net {clock_name} {
    set net [get_nets -of_objects [lindex [get_property [get_clocks $clock_name] sources] 0]]
    while {1} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} { return $net }
        set cell [get_cells -of_objects [lindex $loads 0]]
        if {[get_property $cell is_sequential] || [get_property $cell is_clock_gate]} { return $net }
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} { return $net }
    }
}

# Leaf nets (those that clock registers) of a tree below root_net, through buffers but not
# through clock gates; the one whose driver lies nearest the given pin.
proc nearest_leaf {root_net iterm} {
    set target [$iterm getAvgXY]
    if {[lindex $target 0] == 0} { set target [list 0 {*}[[$iterm getInst] getLocation]] }
    lassign $target -> x y
    set best $root_net
    set best_distance ""
    set waiting [list $root_net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        set leaf 0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set master [[$load getInst] getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                foreach output [[$load getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend waiting [$output getNet] }
                }
            } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
                set leaf 1
            }
        }
        if {!$leaf} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [[$driver getInst] getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# A macro's clock pins get a buffer of their own beside them, driven from the net that feeds the
# nearest leaf buffer, so that they arrive about with the leaf's registers. A macro clock pin
# loads as much as some fifty flops, which on the leaf itself would slow all of them.
proc hang_macro_clocks {inst iterms root_net buffer_cell} {
    set block [ord::get_db_block]
    set leaf [nearest_leaf $root_net [lindex $iterms 0]]
    set source $leaf
    foreach driver [$leaf getITerms] {
        if {[$driver isOutputSignal] && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            set source [[[$driver getInst] findITerm A] getNet]
        }
    }
    set master [[ord::get_db] findMaster $buffer_cell]
    # Named by pin as well, since the residual slices have a read and a write clock on two nets.
    set pins [join [lmap iterm $iterms { [$iterm getMTerm] getName }] _]
    set name "[string map {\\ {} . _ [ _ ] _} [$inst getName]]_${pins}_clock"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    lassign [[lindex $iterms 0] getAvgXY] -> x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Skew and insertion delay

proc write_clock_report {file {clocks ""}} {
    if {$clocks eq ""} { set clocks [lmap clock [all_clocks] { get_name $clock }] }
    set out [open $file w]
    puts $out [format "%-10s %-6s %7s %9s %9s %9s %9s" clock corner sinks min_ps mean_ps max_ps skew_ps]
    foreach clock_name $clocks {
        dict for {corner pins} [clock_arrivals $clock_name] {
            set times [dict values $pins]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $out [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %9.1f" $clock_name $corner [llength $times] \
                $low [mean $times] $high [expr {$high - $low}]]
        }
    }
    close $out
}

# Gates that clock only macros

# The residual slices' clock gates drive nothing but the slices' own clock buffers. The tree builder
# ends their clock at a leaf like a register's, so the slices came 170 to 350 ps after the mean
# register. Such a gate is sized up, placed at the centre of its buffers and fed from the net up its
# branch whose arrival brings the slices nearest the mean register arrival of the clock.
proc macro_gates {} {
    set gates {}
    foreach gate [get_cells -hierarchical * -filter "is_clock_gate == 1"] {
        set output [get_pins -of_objects $gate -filter "direction == output"]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        if {![llength $loads]} continue
        set only_macros 1
        foreach load $loads {
            set cell [get_cells -of_objects $load]
            if {![get_property $cell is_buffer]} { set only_macros 0; break }
            set buffer_output [get_pins -of_objects $cell -filter "direction == output"]
            foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $buffer_output] -filter "direction == input"] {
                set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $sink]]]
                if {![[$inst getMaster] isBlock]} { set only_macros 0 }
            }
        }
        if {$only_macros} { lappend gates [get_full_name $gate] }
    }
    return $gates
}

proc macro_gate_sinks {gate_name} {
    set sinks {}
    set output [get_pins -of_objects [get_cells $gate_name] -filter "direction == output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set buffer_output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        foreach sink [get_pins -of_objects [get_nets -of_objects $buffer_output] -filter "direction == input"] {
            lappend sinks $sink
        }
    }
    return $sinks
}

# Scan enables of moved clock gates

# The tree builder moves clock gates towards their registers, and a gate keeps the scan enable leaf
# of its old place, up to 115 um away. A gate whose SE driver now lies beyond the leaves' span goes
# to the nearest leaf buffer, or the long net breaks the slew limit.
proc move_scan_enables {} {
    global scan
    set block [ord::get_db_block]
    set span [expr {round($scan(enable_span) * [$block getDbUnitsPerMicron])}]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match scan_enable_0_*_buffer [$inst getName]]} { lappend leaves $inst }
    }
    if {![llength $leaves]} { error "no scan enable leaf buffer" }
    set moved 0
    foreach gate [$block getInsts] {
        if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
        set enable [$gate findITerm SE]
        if {[$enable getNet] eq "NULL"} continue
        lassign [$gate getLocation] x y
        set driver_distance 0
        foreach iterm [[$enable getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] driver_x driver_y
            set driver_distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        }
        if {$driver_distance <= $span} continue
        set best ""
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        set leaf_net [[$best findITerm Y] getNet]
        if {[$enable getNet] eq $leaf_net} continue
        $enable disconnect
        $enable connect $leaf_net
        incr moved
    }
    puts "cts: $moved clock gates take scan_en from the nearest leaf"
}

proc lift_macro_gate {gate_name gate_cell target} {
    set block [ord::get_db_block]
    set gate [$block findInst $gate_name]
    $gate swapMaster [[ord::get_db] findMaster $gate_cell]

    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $gate setPlacementStatus PLACED
    estimate_parasitics -placement

    set clock_pin [get_pins $gate_name/CLK]
    set sink_mean [mean [lmap sink [macro_gate_sinks $gate_name] { get_property $sink arrival_max_rise }]]
    set branch_delay [expr {$sink_mean - [get_property $clock_pin arrival_max_rise]}]

    # Nets up the branch, from the gate's own leaf to the first cell that is no buffer
    set best_net [[$gate findITerm CLK] getNet]
    set best_error [expr {abs([get_property $clock_pin arrival_max_rise] + $branch_delay - $target)}]
    set net $best_net
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        set arrival [get_property [get_pins [$driver getName]/A] arrival_max_rise]
        set error [expr {abs($arrival + $branch_delay - $target)}]
        if {$error < $best_error} {
            set best_net $net
            set best_error $error
        }
    }
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $best_net
    estimate_parasitics -placement
    set sink_mean [mean [lmap sink [macro_gate_sinks $gate_name] { get_property $sink arrival_max_rise }]]
    puts [format "cts: %s on %s, its macros at %.1f ps against %.1f" $gate_name [$best_net getName] $sink_mean $target]
}
