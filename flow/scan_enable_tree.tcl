# Buffer tree on scan_en, built from the placed sinks. Sourced by place_repair.tcl.
#
# Timing-driven placement buffers scan_en like any other net, with a deep chain of small buffers and
# inverter pairs that knows nothing of where the sinks lie, and some of its nets cross macro columns.
# We take that out and cluster the SE pins of the scan flops and clock gates by place instead:
# leaf buffers drive at most scan(enable_fanout) pins within scan(enable_span) of half perimeter, and
# trunk buffers at most scan(enable_branches) buffers of the level below.

set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan(enable_port)] getNet]
if {$enable_net eq "NULL"} { error "$scan(enable_port) has no net" }

# Sinks

set sinks {}
set old_cells {}
set old_nets {}
set waiting [list $enable_net 0]
while {[llength $waiting]} {
    set waiting [lassign $waiting net inverted]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master] || [regexp {^(INV|CKINV)} $master]} {
            set parity [expr {[regexp {^(INV|CKINV)} $master] ? !$inverted : $inverted}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend waiting [$output getNet] $parity
                    lappend old_nets [$output getNet]
                }
            }
            lappend old_cells $inst
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "SE" || ![regexp {^(SDF|ICG)} $master]} {
            error "$scan(enable_port) reaches [$inst getName]/$pin, which is not a scan enable"
        }
        if {$inverted} { error "$scan(enable_port) reaches [$inst getName]/SE inverted" }
        lassign [$inst getLocation] x y
        lappend sinks [list $x $y $iterm]
    }
}
if {![llength $sinks]} { error "$scan(enable_port) reaches no scan enable" }

foreach entry $sinks { [lindex $entry 2] disconnect }
foreach inst $old_cells { odb::dbInst_destroy $inst }
foreach net $old_nets { odb::dbNet_destroy $net }

# Clusters

# Each group is cut at its median across the longer side of its bounding box until it holds no
# more than limit members within span (in database units; 0 for any span), so the groups stay compact.
proc place_groups {members limit {span 0}} {
    set xs [lmap member $members { lindex $member 0 }]
    set ys [lmap member $members { lindex $member 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set spread [expr {$span > 0 && $width + $height > $span}]
    if {[llength $members] == 1 || ([llength $members] <= $limit && !$spread)} { return [list $members] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [place_groups [lrange $sorted 0 $half-1] $limit $span] \
        [place_groups [lrange $sorted $half end] $limit $span]]
}

# A buffer stands on the member nearest to the group's centre, which is always a legal spot off the
# macros, and drives the whole group.
proc drive_group {group master name} {
    global block
    set count [llength $group]
    set center_x [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 0 }]] / $count}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / $count}]
    set nearest [lindex [lsort -integer -index 0 [lmap member $group {
        list [expr {abs([lindex $member 0] - $center_x) + abs([lindex $member 1] - $center_y)}] {*}$member
    }]] 0]
    lassign $nearest distance x y

    # The buffer and its net must not share a name, or the Verilog netlist cannot be read back.
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach member $group { [lindex $member 2] connect $net }
    return [list $x $y [$buffer findITerm A]]
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    return $master
}

# Tree

set nodes {}
set index 0
set span [expr {round($scan(enable_span) * [$block getDbUnitsPerMicron])}]
foreach group [place_groups $sinks $scan(enable_fanout) $span] {
    lappend nodes [drive_group $group [find_master $scan(enable_leaf_buffer)] scan_enable_0_$index]
    incr index
}
set buffers [llength $nodes]
set level 0
while {[llength $nodes] > 1} {
    incr level
    set upper {}
    set index 0
    foreach group [place_groups $nodes $scan(enable_branches)] {
        lappend upper [drive_group $group [find_master $scan(enable_trunk_buffer)] scan_enable_${level}_$index]
        incr index
    }
    incr buffers [llength $upper]
    set nodes $upper
}
[lindex $nodes 0 2] connect $enable_net

puts "scan: $scan(enable_port) drives [llength $sinks] scan enables through $buffers buffers in [expr {$level + 1}]\
    levels, in place of [llength $old_cells] buffers and inverters"
