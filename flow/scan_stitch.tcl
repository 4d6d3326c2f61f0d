# Scan stitching by location, after a first global placement. Sourced by place.tcl.
#
# Flops are grouped by the clock root that reaches them (through clock gates and buffers). Each group
# is ordered in bands that snake across the core, the groups are joined end to end, and the whole
# run is cut into chains whose lengths differ by at most one. Where a chain passes from one clock
# tree to the other, a lockup latch on the launching flop's clock holds the data for half a cycle.
# Both ends of every chain pass an AND with scan_mode, so that the scan ports stay quiet, and need no
# budget, in functional mode.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return [$net getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
    error "no clock root found behind [$net getName]"
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Groups by clock root

set groups {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} { error "scan flop [$inst getName] has no clock" }
    dict lappend groups [clock_root $clock_net] $inst
}
set flop_count 0
dict for {root flops} $groups { incr flop_count [llength $flops] }
set lockup_master [[ord::get_db] findMaster $scan(lockup_latch)]
set gate_master [[ord::get_db] findMaster $scan(port_gate)]
if {$lockup_master eq "NULL" || $gate_master eq "NULL"} { error "no master $scan(lockup_latch) or $scan(port_gate)" }
set mode_net [[$block findBTerm $scan(mode_port)] getNet]
if {$mode_net eq "NULL"} { error "$scan(mode_port) has no net" }

proc port_gate {name from} {
    global block gate_master mode_net
    set gate [odb::dbInst_create $block $gate_master $name]
    [$gate findITerm A] connect $from
    [$gate findITerm B] connect $mode_net
    set net [odb::dbNet_create $block "${name}_y"]
    [$gate findITerm Y] connect $net
    return [list $gate $net]
}
if {$flop_count < $scan(chains)} { error "only $flop_count scan flops for $scan(chains) chains" }

# Order and cut

set band [expr {round(10.0 * $dbu)}]
set ordered {}
set sizes [lmap root [dict keys $groups] { list [llength [dict get $groups $root]] $root }]
foreach root [lmap entry [lsort -integer -decreasing -index 0 $sizes] { lindex $entry 1 }] {
    set keyed {}
    foreach inst [dict get $groups $root] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [list [lindex $entry 2] $root]
    }
}
set chains {}
for {set part 0} {$part < $scan(chains)} {incr part} {
    set first [expr {$part * $flop_count / $scan(chains)}]
    set last [expr {($part + 1) * $flop_count / $scan(chains) - 1}]
    lappend chains [lrange $ordered $first $last]
}

# Ports go to chains from west to east, by the mean x of each chain.

set placed {}
foreach chain $chains {
    set sum 0.0
    foreach entry $chain { set sum [expr {$sum + [lindex [[lindex $entry 0] getLocation] 0]}] }
    lappend placed [list [expr {$sum / [llength $chain]}] $chain]
}
set chains [lmap entry [lsort -real -index 0 $placed] { lindex $entry 1 }]

# Stitch

set report [open $build/place/scan_chains.rpt w]
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan ports of chain $index are missing" }

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    lassign [port_gate "scan_in_gate_$index" $net] gate net
    $gate setLocation {*}[[lindex $chain 0 0] getLocation]
    $gate setPlacementStatus PLACED
    set previous ""
    set latches 0
    foreach entry $chain {
        lassign $entry inst root
        if {$previous ne "" && $root ne [lindex $previous 1]} {
            set launch [lindex $previous 0]
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_$latches"]
            $latch setLocation {*}[$launch getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${index}_${latches}_q"]
            [$latch findITerm Q] connect $net
            incr latches
        }
        set data_in [$inst findITerm SI]
        if {[$data_in getNet] ne "NULL"} { $data_in disconnect }
        $data_in connect $net
        set net [output_net $inst QN]
        set previous $entry
    }

    lassign [port_gate "scan_out_gate_$index" $net] gate net
    $gate setLocation {*}[[lindex $chain end 0] getLocation]
    $gate setPlacementStatus PLACED

    # The RTL drives scan_out from a constant, either straight from a tie cell or through a port
    # buffer. The buffer is kept and moved to the chain's end.
    set out_net [$scan_out getNet]
    set driver [expr {$out_net eq "NULL" ? "" : [driver_of $out_net]}]
    set master [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {[regexp {^BUF} $master]} {
        set buffer_in [[$driver getInst] findITerm A]
        set old [$buffer_in getNet]
        set tie [expr {$old eq "NULL" ? "" : [driver_of $old]}]
        if {$tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
            error "scan_out\[$index\] is driven by logic, not by a constant"
        }
        $buffer_in disconnect
        $buffer_in connect $net
    } elseif {$master eq "" || [string match TIE* $master]} {
        $scan_out disconnect
        $scan_out connect $net
    } else {
        error "scan_out\[$index\] is driven by logic, not by a constant"
    }
    # Every scan flop has only QN, so a chain of odd length inverts.
    set polarity [expr {[llength $chain] % 2 ? "inverting" : "non-inverting"}]
    puts $report "chain $index: [llength $chain] flops, $polarity, $latches lockup latches,\
        [[lindex $chain 0 0] getName] to [[lindex $chain end 0] getName]"
    incr index
}
close $report

# Tie cells left without loads

foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}
puts "scan: [llength $chains] chains over $flop_count flops from [dict size $groups] clock roots"
